// Unit testbench of the outer Reed-Solomon syndrome accumulator and decoder

module gccd_rs_unit_tb;

  // Done follows start by this many cycles, as the decoder states
  localparam int LATENCY_T3 = 39;
  localparam int LATENCY_T2 = 34;
  localparam int RANDOM_PER_COUNT = 300;
  localparam int RANDOM_SYNDROMES = 2000;
  localparam int RESTARTS = 200;
  localparam int ARRAYS = 24;
  localparam int WATCHDOG_CYCLES = 2_000_000;

  logic clk;
  logic rst_n = 1'b0;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = !clk;
    end
  end

  // Decoders
  logic            start_t3 = 1'b0;
  logic [5:0][7:0] syndromes_t3 = '0;
  logic            busy_t3;
  logic            done_t3;
  logic            fail_t3;
  logic [2:0]      valid_t3;
  logic [2:0][6:0] index_t3;
  logic [2:0][7:0] value_t3;

  logic            start_t2 = 1'b0;
  logic [3:0][7:0] syndromes_t2 = '0;
  logic            busy_t2;
  logic            done_t2;
  logic            fail_t2;
  logic [1:0]      valid_t2;
  logic [1:0][6:0] index_t2;
  logic [1:0][7:0] value_t2;

  gccd_rs_decoder #(.T(3)) u_decoder_t3 (
    .clk(clk),
    .rst_n(rst_n),
    .start(start_t3),
    .syndromes(syndromes_t3),
    .busy(busy_t3),
    .done(done_t3),
    .fail(fail_t3),
    .error_valid(valid_t3),
    .error_index(index_t3),
    .error_value(value_t3)
  );

  gccd_rs_decoder #(.T(2)) u_decoder_t2 (
    .clk(clk),
    .rst_n(rst_n),
    .start(start_t2),
    .syndromes(syndromes_t2),
    .busy(busy_t2),
    .done(done_t2),
    .fail(fail_t2),
    .error_valid(valid_t2),
    .error_index(index_t2),
    .error_value(value_t2)
  );

  // Accumulators, one for each coset vector, on the same lines
  logic            clear = 1'b0;
  logic            in_valid = 1'b0;
  logic            in_group = 1'b0;
  logic [3:0][7:0] in_s1 = '0;
  logic [3:0][7:0] in_s3 = '0;
  logic [3:0][7:0] in_s5 = '0;
  logic [5:0][7:0] accumulated_s3;
  logic [3:0][7:0] accumulated_s5;

  gccd_rs_syndrome #(.WEIGHT(3), .T(3), .GROUP(4)) u_syndrome_s3 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_valid(in_valid),
    .in_group(in_group),
    .in_s1(in_s1),
    .in_s3(in_s3),
    .in_s5(in_s5),
    .syndromes(accumulated_s3)
  );

  gccd_rs_syndrome #(.WEIGHT(5), .T(2), .GROUP(4)) u_syndrome_s5 (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .in_valid(in_valid),
    .in_group(in_group),
    .in_s1(in_s1),
    .in_s3(in_s3),
    .in_s5(in_s5),
    .syndromes(accumulated_s5)
  );

  int errors = 0;
  int random_state = 1;

  // Field by tables of our own
  logic [7:0] exp_table [255];
  int         log_table [256];

  function automatic int next_random();
    int value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ int'(unsigned'(value) >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return int'(unsigned'(value) >> 1);
  endfunction

  function automatic int random_below(input int limit);
    return next_random() % limit;
  endfunction

  function automatic logic [7:0] power_of_alpha(input int n);
    return exp_table[((n % 255) + 255) % 255];
  endfunction

  function automatic logic [7:0] multiply(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00) begin
      return 8'h00;
    end
    return exp_table[(log_table[a] + log_table[b]) % 255];
  endfunction

  function automatic logic [7:0] invert(input logic [7:0] a);
    if (a == 8'h00) begin
      return 8'h00;
    end
    return exp_table[(255 - log_table[a]) % 255];
  endfunction

  function automatic logic [7:0] evaluate(input logic [7:0] coefficients [7], input logic [7:0] x);
    logic [7:0] result;
    result = 8'h00;
    for (int i = 6; i >= 0; i--) begin
      result = multiply(result, x) ^ coefficients[i];
    end
    return result;
  endfunction

  // Line syndrome S_power of a 128-bit line, bit b at position 127 - b
  function automatic logic [7:0] line_syndrome(input logic [127:0] line, input int power);
    logic [7:0] sum;
    sum = 8'h00;
    for (int b = 0; b < 128; b++) begin
      if (line[b]) begin
        sum = sum ^ power_of_alpha(power * (127 - b));
      end
    end
    return sum;
  endfunction

  // Reference decode
  // Plain Berlekamp-Massey with an inverse, every root among the 128 positions tried,
  // and Forney's rule with the whole evaluator.
  typedef struct {
    bit         fail;
    int         count;
    int         index [3];
    logic [7:0] value [3];
  } decode_result_t;

  function automatic decode_result_t reference_decode(input int t, input logic [7:0] syndrome [6]);
    decode_result_t result;
    logic [7:0] connection [7];
    logic [7:0] previous [7];
    logic [7:0] updated [7];
    logic [7:0] evaluator [7];
    logic [7:0] derivative [7];
    logic [7:0] discrepancy;
    logic [7:0] last;
    logic [7:0] scale;
    logic [7:0] x;
    int length;
    int shift;
    int roots [7];
    int root_count;

    result.fail = 1'b0;
    result.count = 0;
    for (int s = 0; s < 3; s++) begin
      result.index[s] = 0;
      result.value[s] = 8'h00;
    end

    for (int i = 0; i < 7; i++) begin
      connection[i] = (i == 0) ? 8'h01 : 8'h00;
      previous[i] = connection[i];
    end
    length = 0;
    shift = 1;
    last = 8'h01;

    for (int n = 0; n < 2 * t; n++) begin
      discrepancy = syndrome[n];
      for (int i = 1; i <= length; i++) begin
        discrepancy = discrepancy ^ multiply(connection[i], syndrome[n-i]);
      end
      if (discrepancy == 8'h00) begin
        shift = shift + 1;
      end else begin
        scale = multiply(discrepancy, invert(last));
        updated = connection;
        for (int i = 0; i + shift < 7; i++) begin
          updated[i+shift] = updated[i+shift] ^ multiply(scale, previous[i]);
        end
        if (2 * length <= n) begin
          previous = connection;
          length = n + 1 - length;
          last = discrepancy;
          shift = 1;
        end else begin
          shift = shift + 1;
        end
        connection = updated;
      end
    end

    if (length > t) begin
      result.fail = 1'b1;
      return result;
    end

    root_count = 0;
    for (int q = 0; q < 128; q++) begin
      if (evaluate(connection, power_of_alpha(-q)) == 8'h00) begin
        if (root_count < 7) begin
          roots[root_count] = q;
        end
        root_count = root_count + 1;
      end
    end
    if (root_count != length) begin
      result.fail = 1'b1;
      return result;
    end

    for (int i = 0; i < 7; i++) begin
      evaluator[i] = 8'h00;
      derivative[i] = (i + 1 < 7 && i % 2 == 0) ? connection[i+1] : 8'h00;
    end
    for (int i = 0; i < 2 * t; i++) begin
      for (int j = 0; j <= i; j++) begin
        evaluator[i] = evaluator[i] ^ multiply(syndrome[i-j], connection[j]);
      end
    end

    // Roots come by rising q, so the list fills from its end to keep indices ascending
    result.count = root_count;
    for (int r = 0; r < root_count; r++) begin
      x = power_of_alpha(-roots[r]);
      result.index[root_count-1-r] = 127 - roots[r];
      result.value[root_count-1-r] = multiply(evaluate(evaluator, x), invert(evaluate(derivative, x)));
    end
    return result;
  endfunction

  // RS codeword with errors
  // Symbol k sits at RS position q = 127 - k. We encode systematically by the generator
  // with roots alpha^1 .. alpha^2t, so every R_m of the codeword is zero.
  function automatic void rs_syndromes(input int t, input logic [7:0] vector [128], output logic [7:0] syndrome [6]);
    for (int m = 1; m <= 6; m++) begin
      syndrome[m-1] = 8'h00;
      if (m <= 2 * t) begin
        for (int k = 0; k < 128; k++) begin
          syndrome[m-1] = syndrome[m-1] ^ multiply(vector[k], power_of_alpha(m * (127 - k)));
        end
      end
    end
  endfunction

  function automatic void random_codeword(input int t, output logic [7:0] vector [128]);
    logic [7:0] generator [7];
    logic [7:0] remainder [128];
    logic [7:0] factor;

    for (int i = 0; i < 7; i++) begin
      generator[i] = (i == 0) ? 8'h01 : 8'h00;
    end
    for (int m = 1; m <= 2 * t; m++) begin
      for (int i = 2 * t; i >= 1; i--) begin
        generator[i] = generator[i-1] ^ multiply(generator[i], power_of_alpha(m));
      end
      generator[0] = multiply(generator[0], power_of_alpha(m));
    end

    for (int q = 0; q < 128; q++) begin
      remainder[q] = (q >= 2 * t) ? 8'(random_below(256)) : 8'h00;
    end
    for (int q = 0; q < 128; q++) begin
      vector[127-q] = remainder[q];
    end
    for (int q = 127; q >= 2 * t; q--) begin
      factor = remainder[q];
      for (int i = 0; i <= 2 * t; i++) begin
        remainder[q-2*t+i] = remainder[q-2*t+i] ^ multiply(factor, generator[i]);
      end
    end
    for (int q = 0; q < 2 * t; q++) begin
      vector[127-q] = remainder[q];
    end
  endfunction

  // Decoder runs
  function automatic decode_result_t decoder_outputs(input int t);
    decode_result_t result;
    logic [2:0] valid;
    result.fail = (t == 3) ? fail_t3 : fail_t2;
    valid = (t == 3) ? valid_t3 : {1'b0, valid_t2};
    result.count = 0;
    for (int s = 0; s < 3; s++) begin
      result.index[s] = 0;
      result.value[s] = 8'h00;
      if (s < t && valid[s]) begin
        result.count = result.count + 1;
        result.index[s] = (t == 3) ? int'(index_t3[s]) : int'(index_t2[s]);
        result.value[s] = (t == 3) ? value_t3[s] : value_t2[s];
      end
    end
    // The valid slots must come first
    if (valid != 3'(3'b111 >> (3 - result.count))) begin
      result.count = -1;
    end
    return result;
  endfunction

  task automatic drive_start(input int t, input logic [7:0] syndrome [6]);
    if (t == 3) begin
      start_t3 = 1'b1;
      for (int m = 0; m < 6; m++) begin
        syndromes_t3[m] = syndrome[m];
      end
    end else begin
      start_t2 = 1'b1;
      for (int m = 0; m < 4; m++) begin
        syndromes_t2[m] = syndrome[m];
      end
    end
  endtask

  task automatic drop_start(input int t);
    if (t == 3) begin
      start_t3 = 1'b0;
      syndromes_t3 = {48{1'bx}};
    end else begin
      start_t2 = 1'b0;
      syndromes_t2 = {32{1'bx}};
    end
  endtask

  // One decode from start to done; a restart cuts a first run short after some cycles.
  // Checks the latency, busy, and that the outputs hold for a few cycles after done.
  task automatic decode(input int t, input logic [7:0] syndrome [6], input int restart_after,
                        input logic [7:0] restart_syndrome [6], output decode_result_t result);
    int cycles;
    int latency;
    logic finished;
    decode_result_t held;

    latency = (t == 3) ? LATENCY_T3 : LATENCY_T2;
    @(negedge clk);
    drive_start(t, syndrome);
    @(negedge clk);
    drop_start(t);
    if (restart_after > 0) begin
      repeat (restart_after - 1) @(negedge clk);
      drive_start(t, restart_syndrome);
      @(negedge clk);
      drop_start(t);
    end

    cycles = 1;
    finished = (t == 3) ? done_t3 : done_t2;
    while (!finished && cycles < 4 * latency) begin
      if (((t == 3) ? busy_t3 : busy_t2) !== 1'b1) begin
        $display("T=%0d: busy low in cycle %0d after start", t, cycles);
        errors++;
      end
      @(negedge clk);
      cycles++;
      finished = (t == 3) ? done_t3 : done_t2;
    end
    if (cycles != latency || ((t == 3) ? busy_t3 : busy_t2) !== 1'b0) begin
      $display("T=%0d: done %0d cycles after start, expected %0d", t, cycles, latency);
      errors++;
    end

    result = decoder_outputs(t);
    repeat (random_below(3)) begin
      @(negedge clk);
      held = decoder_outputs(t);
      if (!same(held, result) || ((t == 3) ? done_t3 : done_t2) !== 1'b0) begin
        $display("T=%0d: outputs changed after done", t);
        errors++;
      end
    end
  endtask

  function automatic string show(input decode_result_t result);
    string text;
    text = $sformatf("fail %0d count %0d", result.fail, result.count);
    for (int s = 0; s < result.count && s < 3; s++) begin
      text = {text, $sformatf(" (%0d, %02x)", result.index[s], result.value[s])};
    end
    return text;
  endfunction

  function automatic string show_syndromes(input int t, input logic [7:0] syndrome [6]);
    string text;
    text = "";
    for (int m = 0; m < 2 * t; m++) begin
      text = {text, $sformatf(" %02x", syndrome[m])};
    end
    return text;
  endfunction

  // A failed decode lists no errors
  function automatic bit same(input decode_result_t a, input decode_result_t b);
    if (a.fail != b.fail || a.count != b.count) begin
      return 1'b0;
    end
    for (int s = 0; s < a.count; s++) begin
      if (a.index[s] != b.index[s] || a.value[s] != b.value[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_decode(input int t, input string source, input logic [7:0] syndrome [6],
                              input decode_result_t expected);
    decode_result_t result;
    logic [7:0] unused [6];
    unused = syndrome;
    decode(t, syndrome, 0, unused, result);
    if (!same(result, expected)) begin
      $display("T=%0d %s:%s gave %s, expected %s", t, source, show_syndromes(t, syndrome), show(result),
               show(expected));
      errors++;
    end
  endtask

  // Vectors of the reference model
  task automatic file_vectors(input int t, input string path, output int count);
    int file;
    int fields;
    string line;
    int word [14];
    logic [7:0] syndrome [6];
    decode_result_t expected;
    decode_result_t own;

    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("T=%0d: cannot read %s", t, path);
      errors++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      for (int f = 0; f < 14; f++) begin
        word[f] = 0;
      end
      if (t == 3) begin
        fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h", word[0], word[1], word[2],
                         word[3], word[4], word[5], word[6], word[7], word[8], word[9], word[10], word[11],
                         word[12], word[13]);
      end else begin
        fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3],
                         word[4], word[5], word[6], word[7], word[8], word[9]);
      end
      if (fields != 4 * t + 2) begin
        $display("T=%0d: %s has a line of %0d fields: %s", t, path, fields, line);
        errors++;
        continue;
      end
      for (int m = 0; m < 6; m++) begin
        syndrome[m] = (m < 2 * t) ? 8'(word[m]) : 8'h00;
      end
      expected.fail = word[2*t] != 0;
      expected.count = word[2*t+1];
      for (int s = 0; s < 3; s++) begin
        expected.index[s] = (s < t) ? word[2*t+2+2*s] : 0;
        expected.value[s] = (s < t) ? 8'(word[2*t+3+2*s]) : 8'h00;
      end
      own = reference_decode(t, syndrome);
      if (!same(own, expected)) begin
        $display("T=%0d %s:%s lists %s, the bench reference gives %s", t, path, show_syndromes(t, syndrome),
                 show(expected), show(own));
        errors++;
      end
      check_decode(t, "file", syndrome, expected);
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $display("T=%0d: %s holds no vectors", t, path);
      errors++;
    end
  endtask

  // Codewords with errors, random syndromes, edge cases and restarts
  task automatic random_vectors(input int t, output int count);
    logic [7:0] vector [128];
    logic [7:0] syndrome [6];
    logic [7:0] other [6];
    logic [7:0] values [8];
    int positions [8];
    int rank;
    int error_count;
    int restart_after;
    bit taken;
    decode_result_t expected;
    decode_result_t injected;
    decode_result_t result;

    count = 0;

    // Codewords with 0 .. T + 3 errors
    for (int n = 0; n <= t + 3; n++) begin
      for (int trial = 0; trial < RANDOM_PER_COUNT; trial++) begin
        random_codeword(t, vector);
        if (trial == 0) begin
          rs_syndromes(t, vector, syndrome);
          for (int m = 0; m < 2 * t; m++) begin
            if (syndrome[m] != 8'h00) begin
              $display("T=%0d: the bench encoder made a word with R_%0d = %02x", t, m + 1, syndrome[m]);
              errors++;
            end
          end
        end

        // Distinct positions, some of them forced into the first or last search group
        for (int e = 0; e < n; e++) begin
          do begin
            case (trial % 4)
              0: positions[e] = random_below(128);
              1: positions[e] = 118 + random_below(10);
              2: positions[e] = random_below(12);
              default: positions[e] = (e == 0) ? 127 : random_below(128);
            endcase
            taken = 1'b0;
            for (int f = 0; f < e; f++) begin
              taken = taken || positions[f] == positions[e];
            end
          end while (taken);
        end
        for (int e = 0; e < n; e++) begin
          values[e] = 8'(1 + random_below(255));
          vector[positions[e]] = vector[positions[e]] ^ values[e];
        end
        rs_syndromes(t, vector, syndrome);
        expected = reference_decode(t, syndrome);

        // Up to T errors the decode must give them back, ascending
        if (n <= t) begin
          injected.fail = 1'b0;
          injected.count = n;
          for (int s = 0; s < 3; s++) begin
            injected.index[s] = 0;
            injected.value[s] = 8'h00;
          end
          for (int s = 0; s < n; s++) begin
            rank = 0;
            for (int e = 0; e < n; e++) begin
              if (positions[e] < positions[s]) begin
                rank++;
              end
            end
            injected.index[rank] = positions[s];
            injected.value[rank] = values[s];
          end
          if (!same(expected, injected)) begin
            $display("T=%0d: the bench reference gives %s for %s", t, show(expected), show(injected));
            errors++;
          end
        end
        check_decode(t, $sformatf("%0d errors", n), syndrome, expected);
        count++;
      end
    end

    // Random syndromes
    for (int trial = 0; trial < RANDOM_SYNDROMES; trial++) begin
      for (int m = 0; m < 6; m++) begin
        syndrome[m] = (m < 2 * t) ? 8'(random_below(256)) : 8'h00;
      end
      check_decode(t, "random syndromes", syndrome, reference_decode(t, syndrome));
      count++;
    end

    // Single errors past the end of the line, whose locator root lies outside 0 .. 127
    for (int q = 128; q < 255; q++) begin
      for (int m = 0; m < 6; m++) begin
        syndrome[m] = (m < 2 * t) ? power_of_alpha((m + 1) * q) : 8'h00;
      end
      expected = reference_decode(t, syndrome);
      if (!expected.fail) begin
        $display("T=%0d: the bench reference corrects an error at RS position %0d", t, q);
        errors++;
      end
      check_decode(t, $sformatf("error at RS position %0d", q), syndrome, expected);
      count++;
    end

    // Restarts in every cycle of a run and in the cycle after it
    for (int trial = 0; trial < RESTARTS; trial++) begin
      for (int m = 0; m < 6; m++) begin
        syndrome[m] = (m < 2 * t) ? 8'(random_below(256)) : 8'h00;
      end
      random_codeword(t, vector);
      error_count = 1 + random_below(t);
      for (int e = 0; e < error_count; e++) begin
        vector[random_below(128)] = 8'(1 + random_below(255));
      end
      rs_syndromes(t, vector, other);
      expected = reference_decode(t, other);
      restart_after = 1 + trial % (((t == 3) ? LATENCY_T3 : LATENCY_T2) + 1);
      decode(t, syndrome, restart_after, other, result);
      if (!same(result, expected)) begin
        $display("T=%0d restart after %0d cycles:%s gave %s, expected %s", t, restart_after,
                 show_syndromes(t, other), show(result), show(expected));
        errors++;
      end
      count++;
    end
  endtask

  // Accumulators
  typedef struct {
    logic [7:0]      s1 [128];
    logic [7:0]      s3 [128];
    logic [7:0]      s5 [128];
    logic [5:0][7:0] expected_s3;
    logic [3:0][7:0] expected_s5;
  } array_t;

  // Row syndromes of a random array, and the RS syndromes of its column coset vectors
  // computed directly from the columns
  function automatic array_t random_array(input bit dense);
    array_t array;
    logic [127:0] rows [128];
    logic [7:0] column_s3 [128];
    logic [7:0] column_s5 [128];
    int density;

    density = 1 + random_below(16);
    for (int i = 0; i < 128; i++) begin
      for (int j = 0; j < 128; j++) begin
        rows[i][j] = dense ? random_below(2) == 1 : random_below(256) < density;
      end
      array.s1[i] = line_syndrome(rows[i], 1);
      array.s3[i] = line_syndrome(rows[i], 3);
      array.s5[i] = line_syndrome(rows[i], 5);
    end

    for (int j = 0; j < 128; j++) begin
      column_s3[j] = 8'h00;
      column_s5[j] = 8'h00;
      for (int i = 0; i < 128; i++) begin
        if (rows[i][j]) begin
          column_s3[j] = column_s3[j] ^ power_of_alpha(3 * (127 - i));
          column_s5[j] = column_s5[j] ^ power_of_alpha(5 * (127 - i));
        end
      end
    end
    for (int m = 1; m <= 6; m++) begin
      array.expected_s3[m-1] = 8'h00;
      for (int j = 0; j < 128; j++) begin
        array.expected_s3[m-1] = array.expected_s3[m-1] ^ multiply(column_s3[j], power_of_alpha(m * (127 - j)));
      end
    end
    for (int m = 1; m <= 4; m++) begin
      array.expected_s5[m-1] = 8'h00;
      for (int j = 0; j < 128; j++) begin
        array.expected_s5[m-1] = array.expected_s5[m-1] ^ multiply(column_s5[j], power_of_alpha(m * (127 - j)));
      end
    end
    return array;
  endfunction

  function automatic bit accumulated_right(input array_t array, input int number, input int mode);
    if (accumulated_s3 !== array.expected_s3 || accumulated_s5 !== array.expected_s5) begin
      $display("array %0d mode %0d: S3 vector gave %h, expected %h; S5 vector gave %h, expected %h",
               number, mode, accumulated_s3, array.expected_s3, accumulated_s5, array.expected_s5);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Mode 0 steps one line at a time, mode 1 four, mode 2 mixes them with gaps, and
  // mode 3 streams a second array right behind the first, its clear with its first step.
  // Other arrays clear with the first step when the number is even, a few cycles ahead
  // when it is odd. Each sum is checked in the second cycle after its last step, which
  // under mode 3 is the cycle that the second array's second step is driven in.
  task automatic accumulate(input int number, input int mode, output int mismatches);
    array_t arrays [2];
    int array_count;
    int line;
    int now;
    int due [2];
    bit group;

    mismatches = 0;
    array_count = (mode == 3) ? 2 : 1;
    for (int v = 0; v < array_count; v++) begin
      arrays[v] = random_array(number % 3 == 0);
      due[v] = -1;
    end

    @(negedge clk);
    if (mode != 3 && number % 2 == 1) begin
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      repeat (random_below(3)) @(negedge clk);
    end

    now = 0;
    for (int v = 0; v < array_count; v++) begin
      line = 0;
      while (line < 128) begin
        for (int u = 0; u < v; u++) begin
          if (due[u] == now && !accumulated_right(arrays[u], number, mode)) begin
            mismatches++;
          end
        end
        case (mode)
          0: group = 1'b0;
          1: group = 1'b1;
          default: group = random_below(2) == 1;
        endcase
        if (line > 124) begin
          group = 1'b0;
        end
        clear = line == 0 && (mode == 3 || number % 2 == 0);
        in_valid = 1'b1;
        in_group = group;
        for (int g = 0; g < 4; g++) begin
          if (group || g == 0) begin
            in_s1[g] = arrays[v].s1[line+g];
            in_s3[g] = arrays[v].s3[line+g];
            in_s5[g] = arrays[v].s5[line+g];
          end else begin
            in_s1[g] = 8'(random_below(256));
            in_s3[g] = 8'(random_below(256));
            in_s5[g] = 8'(random_below(256));
          end
        end
        line = line + (group ? 4 : 1);
        if (line >= 128) begin
          due[v] = now + 2;
        end
        @(negedge clk);
        now++;
        clear = 1'b0;
        in_valid = 1'b0;
        in_s1 = {32{1'bx}};
        in_s3 = {32{1'bx}};
        in_s5 = {32{1'bx}};
        if (mode == 2 && line < 128 && random_below(4) == 0) begin
          repeat (1 + random_below(2)) begin
            @(negedge clk);
            now++;
          end
        end
      end
    end

    while (now < due[array_count-1]) begin
      @(negedge clk);
      now++;
    end
    if (!accumulated_right(arrays[array_count-1], number, mode)) begin
      mismatches++;
    end
  endtask

  // Main
  // The three parts run side by side, each in its own process, once the tables are built.
  string cases;
  bit    tables_ready = 1'b0;
  bit    finished_t3 = 1'b0;
  bit    finished_t2 = 1'b0;
  bit    finished_arrays = 1'b0;
  int    count_t3;
  int    count_t2;
  int    own_t3;
  int    own_t2;
  int    array_errors;

  initial begin
    wait (tables_ready);
    file_vectors(3, {cases, "/rs_decode_t3.txt"}, count_t3);
    random_vectors(3, own_t3);
    finished_t3 = 1'b1;
  end

  initial begin
    wait (tables_ready);
    file_vectors(2, {cases, "/rs_decode_t2.txt"}, count_t2);
    random_vectors(2, own_t2);
    finished_t2 = 1'b1;
  end

  initial begin
    int mismatches;
    wait (tables_ready);
    array_errors = 0;
    for (int a = 0; a < ARRAYS; a++) begin
      accumulate(a, a % 4, mismatches);
      array_errors = array_errors + mismatches;
    end
    finished_arrays = 1'b1;
  end

  initial begin
    logic [7:0] value;

    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end

    value = 8'h01;
    for (int n = 0; n < 255; n++) begin
      exp_table[n] = value;
      log_table[value] = n;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    end
    log_table[0] = 0;

    // The tower-field inverse against the tables
    for (int a = 0; a < 256; a++) begin
      if (gccd_rs_pkg::gf_inverse(8'(a)) != invert(8'(a))) begin
        $display("inverse of %02x is %02x, expected %02x", a, gccd_rs_pkg::gf_inverse(8'(a)), invert(8'(a)));
        errors++;
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    tables_ready = 1'b1;

    wait (finished_t3 && finished_t2 && finished_arrays);
    errors = errors + array_errors;
    $display("decoder T=3: %0d file vectors, %0d own vectors", count_t3, own_t3);
    $display("decoder T=2: %0d file vectors, %0d own vectors", count_t2, own_t2);
    $display("accumulators: %0d arrays, %0d mismatches", ARRAYS, array_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d mismatches", errors);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
    if (cycle == WATCHDOG_CYCLES) begin
      $fatal(1, "BENCH FAIL: watchdog after %0d cycles", cycle);
    end
  end

endmodule
