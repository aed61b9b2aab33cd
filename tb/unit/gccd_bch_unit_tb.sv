// Unit testbench of the BCH syndrome front end and decoder back end
module gccd_bch_unit_tb;

  localparam int DECODER_LATENCY = gccd_pkg::BCH_DECODER_LATENCY;
  localparam int SYNDROME_LATENCY = gccd_pkg::BCH_SYNDROME_LATENCY;
  localparam int TAG_WIDTH = 20;
  parameter int WATCHDOG_CYCLES = 2_000_000;
  localparam int REPORT_LIMIT = 10;

  // Vector sources, for messages
  localparam int FROM_FILE = 0;
  localparam int FROM_REFERENCE = 1;
  localparam int FROM_LINE = 2;

  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Back end
  logic                 in_valid = 1'b0;
  logic [1:0]           in_level = 2'd1;
  logic [7:0]           in_s1 = 8'h00;
  logic [7:0]           in_s3 = 8'h00;
  logic [7:0]           in_s5 = 8'h00;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 out_fail;
  logic [1:0]           out_count;
  logic [2:0][6:0]      out_index;
  logic [7:0]           out_delta1;
  logic [7:0]           out_delta3;
  logic [7:0]           out_delta5;

  gccd_bch_decoder #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_decoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_level   (in_level),
    .in_s1      (in_s1),
    .in_s3      (in_s3),
    .in_s5      (in_s5),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_fail   (out_fail),
    .out_count  (out_count),
    .out_index  (out_index),
    .out_delta1 (out_delta1),
    .out_delta3 (out_delta3),
    .out_delta5 (out_delta5)
  );

  // Front end
  logic        chunk_valid = 1'b0;
  logic        chunk_first = 1'b0;
  logic [31:0] chunk_data = '0;
  logic        syndrome_valid;
  logic [7:0]  s1;
  logic [7:0]  s3;
  logic [7:0]  s5;

  gccd_bch_syndrome u_syndrome (
    .clk            (clk),
    .rst_n          (rst_n),
    .chunk_valid    (chunk_valid),
    .chunk_first    (chunk_first),
    .chunk_data     (chunk_data),
    .syndrome_valid (syndrome_valid),
    .s1             (s1),
    .s3             (s3),
    .s5             (s5)
  );

  // GF(2^8) with 0x11D, written out here rather than taken from the RTL packages
  int exp_table[510];
  int log_table[256];

  function automatic void build_field();
    int value;
    value = 1;
    for (int power = 0; power < 255; power++) begin
      exp_table[power] = value;
      exp_table[power + 255] = value;
      log_table[value] = power;
      value = value << 1;
      if (value >= 256) begin
        value = value ^ 32'h11D;
      end
    end
    log_table[0] = 0;
  endfunction

  function automatic int multiply(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic int power_of(input int a, input int exponent);
    if (a == 0) begin
      return 0;
    end
    return exp_table[(log_table[a] * exponent) % 255];
  endfunction

  function automatic int inverse(input int a);
    if (a == 0) begin
      return 0;
    end
    return exp_table[(255 - log_table[a]) % 255];
  endfunction

  function automatic int alpha_power(input int exponent);
    return exp_table[exponent % 255];
  endfunction

  // Random numbers, identical in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // One decode with its expected result
  typedef struct {
    int level;
    int s1;
    int s3;
    int s5;
    bit fail;
    int count;
    int index[3];
    int source;
    int line;
  } vector_t;

  function automatic void sort_indices(inout int index[3], input int count);
    int swap;
    for (int pass = 0; pass < 2; pass++) begin
      for (int entry = 0; entry + 1 < count; entry++) begin
        if (index[entry] > index[entry + 1]) begin
          swap = index[entry];
          index[entry] = index[entry + 1];
          index[entry + 1] = swap;
        end
      end
    end
  endfunction

  // Brute-force decode rule for t = level
  function automatic void reference_decode(inout vector_t vector);
    int lambda[4];
    int degree;
    int dt;
    int found;
    int value;
    int x_inverse;
    vector.fail = 1'b0;
    vector.count = 0;
    vector.index = '{0, 0, 0};
    lambda = '{1, vector.s1, 0, 0};
    if (vector.level == 1) begin
      if (vector.s1 == 0) begin
        return;
      end
    end else if (vector.level == 2) begin
      if (vector.s1 == 0 && vector.s3 == 0) begin
        return;
      end
      if (vector.s1 == 0) begin
        vector.fail = 1'b1;
        return;
      end
      dt = vector.s3 ^ power_of(vector.s1, 3);
      if (dt != 0) begin
        lambda[2] = multiply(dt, inverse(vector.s1));
      end
    end else begin
      if (vector.s1 == 0 && vector.s3 == 0 && vector.s5 == 0) begin
        return;
      end
      dt = power_of(vector.s1, 3) ^ vector.s3;
      if (dt != 0) begin
        lambda[2] = multiply(multiply(power_of(vector.s1, 2), vector.s3) ^ vector.s5, inverse(dt));
        lambda[3] = dt ^ multiply(vector.s1, lambda[2]);
      end else if (vector.s1 == 0 || vector.s5 != power_of(vector.s1, 5)) begin
        vector.fail = 1'b1;
        return;
      end
    end
    degree = 0;
    for (int term = 1; term < 4; term++) begin
      if (lambda[term] != 0) begin
        degree = term;
      end
    end
    found = 0;
    for (int position = 0; position < 128; position++) begin
      x_inverse = alpha_power(255 - position);
      value = 0;
      for (int term = 0; term < 4; term++) begin
        value = value ^ multiply(lambda[term], power_of(x_inverse, term));
      end
      if (value == 0) begin
        if (found < 3) begin
          vector.index[found] = 127 - position;
        end
        found++;
      end
    end
    if (found != degree) begin
      vector.fail = 1'b1;
      vector.index = '{0, 0, 0};
      return;
    end
    vector.count = found;
    sort_indices(vector.index, found);
  endfunction
  // Counters
  int errors = 0;
  int decoder_checked = 0;
  int file_vectors = 0;
  int file_disagreements = 0;
  int reference_vectors = 0;
  int line_vectors = 0;
  int lines_checked = 0;
  bit file_ok = 1'b0;

  function automatic void report_error(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR: %s", message);
    end
  endfunction

  function automatic string describe(input vector_t vector);
    string origin;
    if (vector.source == FROM_FILE) begin
      origin = $sformatf("file line %0d", vector.line);
    end else if (vector.source == FROM_LINE) begin
      origin = $sformatf("front-end line %0d", vector.line);
    end else begin
      origin = $sformatf("reference set %0d", vector.line);
    end
    return $sformatf("%s: L=%0d S1=%02h S3=%02h S5=%02h", origin, vector.level, vector.s1, vector.s3, vector.s5);
  endfunction

  // Vector file
  vector_t pending[$];

  task automatic read_vector_file(input string path);
    int file;
    int line_number;
    int fields;
    string text;
    int value[9];
    vector_t vector;
    vector_t check;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open vector file %s", path));
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      line_number++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h", value[0], value[1], value[2], value[3],
                       value[4], value[5], value[6], value[7], value[8]);
      if (fields != 9 || value[0] < 1 || value[0] > 3 || value[4] > 1 || value[5] > 3) begin
        report_error($sformatf("vector file line %0d is malformed: %s", line_number, text));
        continue;
      end
      vector.level = value[0];
      vector.s1 = value[1];
      vector.s3 = value[2];
      vector.s5 = value[3];
      vector.fail = value[4][0];
      vector.count = value[5];
      vector.index = '{value[6], value[7], value[8]};
      vector.source = FROM_FILE;
      vector.line = line_number;
      check = vector;
      reference_decode(check);
      sort_indices(vector.index, vector.count);
      if (check.fail != vector.fail || check.count != vector.count || check.index != vector.index) begin
        file_disagreements++;
        report_error($sformatf("%s: file and brute-force reference disagree", describe(vector)));
      end
      pending.push_back(vector);
      file_vectors++;
    end
    $fclose(file);
    file_ok = file_vectors > 0;
    if (!file_ok) begin
      report_error($sformatf("vector file %s holds no vectors", path));
    end
  endtask

  // Reference sets
  function automatic void add_reference(input int level, input int a, input int b, input int c, input int set);
    vector_t vector;
    vector.level = level;
    vector.s1 = a;
    vector.s3 = b;
    vector.s5 = c;
    vector.source = FROM_REFERENCE;
    vector.line = set;
    reference_decode(vector);
    pending.push_back(vector);
    reference_vectors++;
  endfunction

  // Syndromes of errors at the given exponents, any of 0..254
  function automatic void add_pattern(input int level, input int count, input int spread, input int set);
    int exponent[4];
    int a;
    int b;
    int c;
    bit repeated;
    for (int error = 0; error < count; error++) begin
      do begin
        exponent[error] = random_below(spread);
        repeated = 1'b0;
        for (int other = 0; other < error; other++) begin
          repeated = repeated || exponent[other] == exponent[error];
        end
      end while (repeated);
    end
    a = 0;
    b = 0;
    c = 0;
    for (int error = 0; error < count; error++) begin
      a = a ^ alpha_power(exponent[error]);
      b = b ^ alpha_power(3 * exponent[error]);
      c = c ^ alpha_power(5 * exponent[error]);
    end
    add_reference(level, a, b, c, set);
  endfunction

  // Three locators S1 + r w^j, where the shifted cubic has p = 0
  function automatic void add_cube_family(input int set);
    int shift;
    int root;
    int x;
    int a;
    int b;
    int c;
    shift = random_below(256);
    root = 1 + random_below(255);
    a = 0;
    b = 0;
    c = 0;
    for (int j = 0; j < 3; j++) begin
      x = shift ^ multiply(root, alpha_power(85 * j));
      a = a ^ x;
      b = b ^ power_of(x, 3);
      c = c ^ power_of(x, 5);
    end
    add_reference(3, a, b, c, set);
  endfunction

  function automatic void build_reference_sets();
    for (int a = 0; a < 256; a++) begin
      add_reference(1, a, random_below(256), random_below(256), 1);
    end
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        add_reference(2, a, b, random_below(256), 2);
      end
    end
    for (int vector = 0; vector < 20000; vector++) begin
      add_reference(3, random_below(256), random_below(256), random_below(256), 3);
    end
    for (int vector = 0; vector < 20000; vector++) begin
      add_pattern(3, random_below(4), 128, 4);
    end
    for (int vector = 0; vector < 6000; vector++) begin
      add_pattern(1 + random_below(3), 1 + random_below(3), 255, 5);
    end
    for (int vector = 0; vector < 4000; vector++) begin
      add_pattern(1 + random_below(3), 2 + random_below(3), 128, 6);
    end
    for (int vector = 0; vector < 6000; vector++) begin
      add_cube_family(7);
    end
    for (int vector = 0; vector < 2000; vector++) begin
      add_reference(3, 0, random_below(256), random_below(4) == 0 ? 0 : random_below(256), 8);
    end
  endfunction

  // Front-end lines
  typedef struct {
    logic [127:0] data;
    int weight;
    int line;
  } line_t;

  line_t lines[$];
  int line_count = 0;

  function automatic void add_line(input logic [127:0] data);
    line_t entry;
    entry.data = data;
    entry.weight = $countones(data);
    entry.line = line_count;
    lines.push_back(entry);
    line_count++;
  endfunction

  function automatic void build_lines(input int random_count, input int pattern_count);
    logic [127:0] data;
    int density;
    for (int line = 0; line < random_count; line++) begin
      density = 1 + random_below(8);
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        data[bit_index] = random_below(density) == 0;
      end
      add_line(data);
    end
    for (int line = 0; line < pattern_count; line++) begin
      data = '0;
      for (int error = random_below(4); error > 0; error--) begin
        data[random_below(128)] = 1'b1;
      end
      add_line(data);
    end
  endfunction

  function automatic void line_syndromes(input logic [127:0] data, output int a, output int b, output int c);
    a = 0;
    b = 0;
    c = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (data[bit_index]) begin
        a = a ^ alpha_power(127 - bit_index);
        b = b ^ alpha_power(3 * (127 - bit_index));
        c = c ^ alpha_power(5 * (127 - bit_index));
      end
    end
  endfunction

  // Scoreboards
  typedef struct {
    vector_t vector;
    int cycle;
    logic [TAG_WIDTH-1:0] tag;
  } issued_t;

  typedef struct {
    line_t entry;
    int cycle;
  } line_issued_t;

  issued_t issued[$];
  line_issued_t line_issued[$];

  int cycle = 0;
  logic [TAG_WIDTH-1:0] next_tag = '0;

  task automatic check_decoder_output();
    issued_t expected;
    int index[3];
    int delta[3];
    int position;
    while (issued.size() > 0 && cycle - issued[0].cycle > DECODER_LATENCY) begin
      report_error($sformatf("%s: no decoder output", describe(issued.pop_front().vector)));
    end
    if (!out_valid) begin
      return;
    end
    if (issued.size() == 0) begin
      report_error($sformatf("cycle %0d: decoder output with nothing in flight", cycle));
      return;
    end
    expected = issued.pop_front();
    decoder_checked++;
    if (cycle - expected.cycle != DECODER_LATENCY || out_tag !== expected.tag) begin
      report_error($sformatf("%s: output after %0d cycles with tag %0h, expected %0d cycles and tag %0h",
                             describe(expected.vector), cycle - expected.cycle, out_tag,
                             DECODER_LATENCY, expected.tag));
      return;
    end
    index = '{int'(out_index[0]), int'(out_index[1]), int'(out_index[2])};
    sort_indices(index, 32'(out_count));
    delta = '{0, 0, 0};
    for (int entry = 0; entry < expected.vector.count; entry++) begin
      position = 127 - expected.vector.index[entry];
      delta[0] = delta[0] ^ alpha_power(position);
      delta[1] = delta[1] ^ alpha_power(3 * position);
      delta[2] = delta[2] ^ alpha_power(5 * position);
    end
    for (int entry = 32'(out_count); entry < 3; entry++) begin
      index[entry] = 0;
    end
    if (out_fail !== expected.vector.fail || out_count !== 2'(expected.vector.count)
        || index != expected.vector.index || out_delta1 !== 8'(delta[0])
        || out_delta3 !== 8'(delta[1]) || out_delta5 !== 8'(delta[2])) begin
      report_error($sformatf("%s: got fail %0b count %0d index %0d %0d %0d delta %02h %02h %02h, expected fail %0b count %0d index %0d %0d %0d delta %02h %02h %02h",
                             describe(expected.vector), out_fail, out_count, index[0], index[1], index[2],
                             out_delta1, out_delta3, out_delta5, expected.vector.fail, expected.vector.count,
                             expected.vector.index[0], expected.vector.index[1], expected.vector.index[2],
                             delta[0], delta[1], delta[2]));
    end
  endtask

  task automatic check_syndrome_output();
    line_issued_t expected;
    int a;
    int b;
    int c;
    vector_t vector;
    while (line_issued.size() > 0 && cycle - line_issued[0].cycle > SYNDROME_LATENCY) begin
      report_error($sformatf("front-end line %0d: no syndrome output", line_issued.pop_front().entry.line));
    end
    if (!syndrome_valid) begin
      return;
    end
    if (line_issued.size() == 0) begin
      report_error($sformatf("cycle %0d: syndrome output with no line in flight", cycle));
      return;
    end
    expected = line_issued.pop_front();
    lines_checked++;
    line_syndromes(expected.entry.data, a, b, c);
    if (cycle - expected.cycle != SYNDROME_LATENCY || s1 !== 8'(a) || s3 !== 8'(b) || s5 !== 8'(c)) begin
      report_error($sformatf("front-end line %0d: got S1 %02h S3 %02h S5 %02h after %0d cycles, expected %02h %02h %02h after %0d",
                             expected.entry.line, s1, s3, s5, cycle - expected.cycle, a, b, c, SYNDROME_LATENCY));
      return;
    end

    // Error patterns of up to three bits go on to the back end, at level 3 or at the lowest level that covers them
    if (expected.entry.weight <= 3) begin
      vector.level = random_below(2) == 0 ? 3 : (expected.entry.weight == 0 ? 1 : expected.entry.weight);
      vector.s1 = 32'(s1);
      vector.s3 = 32'(s3);
      vector.s5 = 32'(s5);
      vector.fail = 1'b0;
      vector.count = 0;
      vector.index = '{0, 0, 0};
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        if (expected.entry.data[bit_index]) begin
          vector.index[vector.count] = bit_index;
          vector.count++;
        end
      end
      vector.source = FROM_LINE;
      vector.line = expected.entry.line;
      pending.push_back(vector);
      line_vectors++;
    end
  endtask

  // Drivers, one step a cycle
  int chunk_number = 0;
  line_t current_line;
  bit line_active = 1'b0;

  task automatic drive_decoder(input bit allow);
    vector_t vector;
    issued_t record;
    in_valid = 1'b0;
    in_level = 2'(random_below(4));
    in_s1 = 8'(random_below(256));
    in_s3 = 8'(random_below(256));
    in_s5 = 8'(random_below(256));
    in_tag = '0;
    if (!allow || pending.size() == 0 || random_below(8) == 0) begin
      return;
    end
    vector = pending.pop_front();
    in_valid = 1'b1;
    in_level = 2'(vector.level);
    in_s1 = 8'(vector.s1);
    in_s3 = 8'(vector.s3);
    in_s5 = 8'(vector.s5);
    in_tag = next_tag;
    record.vector = vector;
    record.cycle = cycle;
    record.tag = next_tag;
    issued.push_back(record);
    next_tag++;
  endtask

  task automatic drive_front_end(input bit allow);
    line_issued_t record;
    chunk_valid = 1'b0;
    chunk_first = 1'b0;
    chunk_data = next_random();
    if (!line_active) begin
      if (!allow || lines.size() == 0 || random_below(4) == 0) begin
        return;
      end
      current_line = lines.pop_front();
      line_active = 1'b1;
      chunk_number = 0;
    end
    chunk_valid = 1'b1;
    chunk_first = chunk_number == 0;
    chunk_data = current_line.data[32 * chunk_number +: 32];
    if (chunk_number == 3) begin
      record.entry = current_line;
      record.cycle = cycle;
      line_issued.push_back(record);
      line_active = 1'b0;
    end
    chunk_number++;
  endtask

  // Both units are reset once in mid-traffic, and what was in flight is sent again
  task automatic reset_in_traffic();
    rst_n = 1'b0;
    #1;
    if (out_valid !== 1'b0 || syndrome_valid !== 1'b0) begin
      report_error("valid outputs not cleared by reset");
    end
    while (issued.size() > 0) begin
      pending.push_front(issued.pop_back().vector);
    end
    if (line_active) begin
      lines.push_front(current_line);
    end
    while (line_issued.size() > 0) begin
      lines.push_front(line_issued.pop_back().entry);
    end
    line_active = 1'b0;
    for (int step = 0; step < 3; step++) begin
      @(negedge clk);
      cycle++;
      if (out_valid !== 1'b0 || syndrome_valid !== 1'b0) begin
        report_error("valid outputs asserted during reset");
      end
      drive_decoder(1'b0);
      drive_front_end(1'b0);
    end
    rst_n = 1'b1;
  endtask

  initial begin
    string path;
    int seed;
    bit reset_done;
    build_field();

    // The vector file is named relative to the run folder
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ seed;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/bch_decode.txt";
    end
    read_vector_file(path);
    build_reference_sets();
    build_lines(2000, 4000);
    $display("vectors: %0d from %s, %0d from the reference sets; %0d front-end lines", file_vectors, path,
             reference_vectors, line_count);

    // Reset with the inputs busy
    for (int step = 0; step < 4; step++) begin
      @(negedge clk);
      in_valid = 1'b1;
      chunk_valid = 1'b1;
      if (out_valid !== 1'b0 || syndrome_valid !== 1'b0) begin
        report_error("valid outputs asserted during the first reset");
      end
    end
    in_valid = 1'b0;
    chunk_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;

    reset_done = 1'b0;
    while (pending.size() > 0 || lines.size() > 0 || line_active || issued.size() > 0 || line_issued.size() > 0) begin
      @(negedge clk);
      cycle++;
      check_decoder_output();
      check_syndrome_output();
      if (!reset_done && cycle == 5000) begin
        reset_done = 1'b1;
        reset_in_traffic();
      end
      drive_decoder(1'b1);
      drive_front_end(1'b1);
    end
    repeat (DECODER_LATENCY + 2) begin
      @(negedge clk);
      cycle++;
      check_decoder_output();
      check_syndrome_output();
    end

    $display("decoder results checked: %0d (%0d file, %0d reference, %0d from front-end lines)", decoder_checked,
             file_vectors, reference_vectors, line_vectors);
    $display("front-end lines checked: %0d", lines_checked);
    $display("file lines that disagree with the brute-force reference: %0d", file_disagreements);
    if (errors == 0 && file_ok && decoder_checked > 0 && lines_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    $display("ERROR: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
