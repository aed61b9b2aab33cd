// Shared pieces of the lane and top testbenches
package gccd_bench_pkg;

  // Case file layout
  localparam int ROWS = 128;
  localparam int CASE_STRIDE = 2 * ROWS + 1;
  localparam int MAX_CODEWORDS = 64;
  localparam int CASE_WORDS = 1 + CASE_STRIDE * MAX_CODEWORDS;

  function automatic int received_word(input int codeword, input int row);
    return 1 + CASE_STRIDE * codeword + row;
  endfunction

  function automatic int expected_word(input int codeword, input int row);
    return 1 + CASE_STRIDE * codeword + ROWS + row;
  endfunction

  function automatic int status_word(input int codeword);
    return 1 + CASE_STRIDE * codeword + 2 * ROWS;
  endfunction

  // Failure report
  localparam int unsigned FAILURE_LIMIT = 12;

  int unsigned failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s", message);
    if (failures == FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void finish_bench();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endfunction

  // Random numbers
  // A xorshift generator of our own keeps a seed's stimulus the same in every simulator.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
    for (int step = 0; step < 8; step++) begin
      void'(random_word());
    end
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random_word() % limit;
  endfunction

  function automatic logic [127:0] random_row();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Case file, with room for the cases a run adds from the model
  logic [127:0] case_words [CASE_WORDS];
  int codewords = 0;
  int file_codewords = 0;

  function automatic bit load_case(input string name);
    string path;
    path = {"tests/cases/", name, ".mem"};
    for (int word = 0; word < CASE_WORDS; word++) begin
      case_words[word] = '0;
    end
    $readmemh(path, case_words);
    codewords = int'(case_words[0]);
    file_codewords = codewords;
    if (codewords < 1 || codewords > MAX_CODEWORDS) begin
      fail($sformatf("%s holds no usable codeword count (%0d)", path, codewords));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [10:0] case_status(input int codeword);
    logic [127:0] word;
    word = case_words[status_word(codeword)];
    return word[10:0];
  endfunction

  // Decoder model
  // The six passes with their BCH and RS rules, applied to the array in model_rows. A run
  // builds cases of its own with it, after checking it against every case of its file.
  logic [7:0] gf_exp [512];
  int gf_log [256];
  bit gf_ready = 1'b0;

  function automatic void gf_init();
    logic [8:0] value;
    value = 9'h001;
    for (int power = 0; power < 512; power++) begin
      gf_exp[power] = value[7:0];
      if (power < 255) begin
        gf_log[value[7:0]] = power;
      end
      value = {value[7:0], 1'b0};
      if (value[8]) begin
        value = value ^ 9'h11D;
      end
    end
    gf_log[0] = 0;
    gf_ready = 1'b1;
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00) begin
      return 8'h00;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    if (a == 8'h00) begin
      return 8'h00;
    end
    return gf_exp[255 - gf_log[a]];
  endfunction

  function automatic logic [7:0] alpha_pow(input int power);
    return gf_exp[((power % 255) + 255) % 255];
  endfunction

  function automatic logic [7:0] gf_pow(input logic [7:0] a, input int power);
    if (a == 8'h00) begin
      return power == 0 ? 8'h01 : 8'h00;
    end
    return gf_exp[(gf_log[a] * power) % 255];
  endfunction

  // Polynomial of degree 3 at most, coefficient [n] of x^n
  function automatic logic [7:0] poly_at(input logic [4:0][7:0] poly, input logic [7:0] x);
    logic [7:0] value;
    value = 8'h00;
    for (int power = 4; power >= 0; power--) begin
      value = gf_mul(value, x) ^ poly[power];
    end
    return value;
  endfunction

  logic [127:0] model_rows [ROWS];
  logic [7:0] line_s1 [ROWS];
  logic [7:0] line_s3 [ROWS];
  logic [7:0] line_s5 [ROWS];
  logic [7:0] error3 [ROWS];
  logic [7:0] error5 [ROWS];
  int model_corrected = 0;
  int model_flips [6];
  int model_outer5 = 0;
  int model_failures3 = 0;
  bit model_uncorrectable = 1'b0;

  // S1, S3 and S5 of every row (columns = 0) or every column (columns = 1)
  function automatic void line_syndromes(input bit columns);
    int line;
    int position;
    for (int index = 0; index < ROWS; index++) begin
      line_s1[index] = 8'h00;
      line_s3[index] = 8'h00;
      line_s5[index] = 8'h00;
    end
    for (int row = 0; row < ROWS; row++) begin
      if (model_rows[row] != '0) begin
        for (int column = 0; column < ROWS; column++) begin
          if (model_rows[row][column]) begin
            line = columns ? column : row;
            position = columns ? 127 - row : 127 - column;
            line_s1[line] ^= alpha_pow(position);
            line_s3[line] ^= alpha_pow(3 * position);
            line_s5[line] ^= alpha_pow(5 * position);
          end
        end
      end
    end
  endfunction

  // Outer RS decode of the S3 (weight 3) or S5 (weight 5) vector, error values into error3 or error5
  function automatic bit rs_decode(input int weight, input int strength);
    logic [7:0] syndrome [7];
    logic [4:0][7:0] locator;
    logic [4:0][7:0] previous;
    logic [4:0][7:0] saved;
    logic [4:0][7:0] evaluator;
    logic [4:0][7:0] derivative;
    logic [7:0] discrepancy;
    logic [7:0] last_discrepancy;
    logic [7:0] vector_value;
    logic [7:0] x;
    int length;
    int shift;
    int roots;
    bit all_zero;

    for (int index = 0; index < ROWS; index++) begin
      if (weight == 3) begin
        error3[index] = 8'h00;
      end else begin
        error5[index] = 8'h00;
      end
    end

    all_zero = 1'b1;
    for (int m = 1; m <= 2 * strength; m++) begin
      syndrome[m] = 8'h00;
      for (int index = 0; index < ROWS; index++) begin
        vector_value = weight == 3 ? line_s3[index] : line_s5[index];
        syndrome[m] ^= gf_mul(vector_value, alpha_pow(m * (127 - index)));
      end
      all_zero &= syndrome[m] == 8'h00;
    end
    if (all_zero) begin
      return 1'b1;
    end

    // Berlekamp-Massey
    locator = '0;
    locator[0] = 8'h01;
    previous = '0;
    previous[0] = 8'h01;
    length = 0;
    shift = 1;
    last_discrepancy = 8'h01;
    for (int n = 0; n < 2 * strength; n++) begin
      discrepancy = syndrome[n + 1];
      for (int i = 1; i <= length && i <= 4; i++) begin
        discrepancy ^= gf_mul(locator[i], syndrome[n + 1 - i]);
      end
      if (discrepancy == 8'h00) begin
        shift++;
      end else begin
        saved = locator;
        for (int i = 0; i + shift <= 4; i++) begin
          locator[i + shift] ^= gf_mul(gf_mul(discrepancy, gf_inv(last_discrepancy)), previous[i]);
        end
        if (2 * length <= n) begin
          length = n + 1 - length;
          previous = saved;
          last_discrepancy = discrepancy;
          shift = 1;
        end else begin
          shift++;
        end
      end
    end
    if (length > strength) begin
      return 1'b0;
    end

    // Evaluator and derivative
    evaluator = '0;
    for (int i = 0; i < 2 * strength && i <= 4; i++) begin
      for (int j = 0; j <= i; j++) begin
        evaluator[i] ^= gf_mul(syndrome[i - j + 1], locator[j]);
      end
    end
    derivative = '0;
    derivative[0] = locator[1];
    derivative[2] = locator[3];

    roots = 0;
    for (int q = 0; q < ROWS; q++) begin
      x = alpha_pow(-q);
      if (poly_at(locator, x) == 8'h00) begin
        roots++;
        if (weight == 3) begin
          error3[127 - q] = gf_mul(poly_at(evaluator, x), gf_inv(poly_at(derivative, x)));
        end else begin
          error5[127 - q] = gf_mul(poly_at(evaluator, x), gf_inv(poly_at(derivative, x)));
        end
      end
    end
    return roots == length;
  endfunction

  // Inner BCH decode of one line; positions of the errors in position, their count in count
  function automatic bit bch_decode(input int level, input logic [7:0] s1, input logic [7:0] s3,
                                    input logic [7:0] s5, output int count, output int position [3]);
    logic [4:0][7:0] locator;
    logic [7:0] delta;
    int degree;
    count = 0;
    position = '{0, 0, 0};
    locator = '0;
    locator[0] = 8'h01;
    locator[1] = s1;

    if (level == 1) begin
      if (s1 == 8'h00) begin
        return 1'b1;
      end
    end else if (level == 2) begin
      if (s1 == 8'h00 && s3 == 8'h00) begin
        return 1'b1;
      end
      if (s1 == 8'h00) begin
        return 1'b0;
      end
      delta = s3 ^ gf_pow(s1, 3);
      locator[2] = gf_mul(delta, gf_inv(s1));
    end else begin
      if (s1 == 8'h00 && s3 == 8'h00 && s5 == 8'h00) begin
        return 1'b1;
      end
      delta = gf_pow(s1, 3) ^ s3;
      if (delta != 8'h00) begin
        locator[2] = gf_mul(gf_mul(gf_pow(s1, 2), s3) ^ s5, gf_inv(delta));
        locator[3] = delta ^ gf_mul(s1, locator[2]);
      end else if (!(s1 != 8'h00 && s5 == gf_pow(s1, 5))) begin
        return 1'b0;
      end
    end

    degree = 0;
    for (int power = 1; power <= 3; power++) begin
      if (locator[power] != 8'h00) begin
        degree = power;
      end
    end
    for (int p = 0; p < ROWS; p++) begin
      if (poly_at(locator, alpha_pow(-p)) == 8'h00) begin
        if (count < 3) begin
          position[count] = p;
        end
        count++;
      end
    end
    if (count != degree) begin
      count = 0;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // One pass; returns 0 if a line failed or its RS decode failed
  function automatic bit model_pass(input int level, input bit columns);
    int count;
    int position [3];
    bit clean;
    logic [7:0] s3;
    logic [7:0] s5;
    line_syndromes(columns);
    clean = 1'b1;
    if (level >= 2 && !rs_decode(3, 3)) begin
      return 1'b0;
    end
    if (level == 3 && !rs_decode(5, 2)) begin
      return 1'b0;
    end
    for (int line = 0; line < ROWS; line++) begin
      model_outer5 += level == 3 && error5[line] != 8'h00;
      s3 = level >= 2 ? error3[line] : 8'h00;
      s5 = level == 3 ? error5[line] : 8'h00;
      if (bch_decode(level, line_s1[line], s3, s5, count, position)) begin
        for (int error = 0; error < count; error++) begin
          if (columns) begin
            model_rows[127 - position[error]][line] ^= 1'b1;
          end else begin
            model_rows[line][127 - position[error]] ^= 1'b1;
          end
        end
        model_corrected += count;
      end else begin
        clean = 1'b0;
        model_failures3 += level == 3;
      end
    end
    return clean;
  endfunction

  function automatic void model_decode();
    bit column_pass_clean;
    if (!gf_ready) begin
      gf_init();
    end
    model_corrected = 0;
    model_outer5 = 0;
    model_failures3 = 0;
    for (int level = 1; level <= 3; level++) begin
      void'(model_pass(level, 1'b0));
      model_flips[2 * level - 2] = model_corrected;
      column_pass_clean = model_pass(level, 1'b1);
      model_flips[2 * level - 1] = model_corrected;
    end
    for (int pass = 5; pass > 0; pass--) begin
      model_flips[pass] -= model_flips[pass - 1];
    end
    line_syndromes(1'b0);
    model_uncorrectable = !column_pass_clean;
    for (int row = 0; row < ROWS; row++) begin
      model_uncorrectable |= line_s1[row] != 8'h00;
    end
    if (model_corrected > 1023) begin
      model_corrected = 1023;
    end
  endfunction

  function automatic logic [10:0] model_status();
    return {model_uncorrectable, 10'(model_corrected)};
  endfunction

  // The model against every codeword of the case file
  function automatic void check_model();
    int differences;
    for (int codeword = 0; codeword < file_codewords; codeword++) begin
      for (int row = 0; row < ROWS; row++) begin
        model_rows[row] = case_words[received_word(codeword, row)];
      end
      model_decode();
      differences = 0;
      for (int row = 0; row < ROWS; row++) begin
        differences += model_rows[row] != case_words[expected_word(codeword, row)];
      end
      if (differences != 0 || model_status() != case_status(codeword)) begin
        fail($sformatf("bench model: case %0d gives status %h and %0d other rows, the file %h", codeword,
                       model_status(), differences, case_status(codeword)));
      end
    end
  endfunction

  // Block columns step through every column of a tile, so that the column lists fill at
  // every position over a run
  int column_step = 0;

  function automatic int next_column();
    column_step = (column_step + 13) % ROWS;
    return (column_step + 32 * random_below(4)) % ROWS;
  endfunction

  // Three distinct line indices whose bits at positions 127 - index sum to zero in S5
  function automatic void zero_s5_triple(output int index [3]);
    logic [7:0] sum;
    bit found;
    found = 1'b0;
    while (!found) begin
      index[0] = random_below(ROWS);
      index[1] = random_below(ROWS);
      sum = alpha_pow(5 * (127 - index[0])) ^ alpha_pow(5 * (127 - index[1]));
      for (int third = 0; third < ROWS && !found; third++) begin
        if (third != index[0] && third != index[1] && index[0] != index[1]
            && alpha_pow(5 * (127 - third)) == sum) begin
          index[2] = third;
          found = 1'b1;
        end
      end
    end
  endfunction

  function automatic void add_single_errors(input int count);
    int row;
    int column;
    repeat (count) begin
      row = random_below(ROWS);
      column = random_below(ROWS);
      model_rows[row][column] ^= 1'b1;
    end
  endfunction

  // Error patterns. Single errors and bursts are mostly left to level 1. The blocks defeat
  // level 1 in two or three lines of each axis, so that the outer RS codes hand them to
  // levels 2 and 3: a 2 x 2 block to R2, a 2 x 3 block to C2, and three equal lines whose S5
  // is zero to R3 or C3. Blocks of three or four lines with a third of their bits left out
  // sometimes give the S5 vectors errors that their RS code corrects. Pairs of errors in many
  // rows defeat R1, or make it add a third error, and leave C1 many single-error columns.
  function automatic void add_errors(input int kind);
    int origin_row;
    int origin_column;
    int length;
    int height;
    int width;
    int rows [4];
    int columns [4];
    int triple [3];
    for (int index = 0; index < 4; index++) begin
      rows[index] = random_below(ROWS);
      columns[index] = next_column();
    end
    height = 2 + random_below(3);
    width = 2 + random_below(3);
    case (kind)
      0: begin
        add_single_errors(1 + random_below(40));
        height = 0;
      end
      1, 2: begin
        origin_row = random_below(ROWS);
        origin_column = random_below(ROWS);
        length = 2 + random_below(39);
        for (int step = 0; step < length; step++) begin
          if (kind == 1) begin
            model_rows[origin_row][(origin_column + step) % ROWS] ^= 1'b1;
          end else begin
            model_rows[(origin_row + step) % ROWS][origin_column] ^= 1'b1;
          end
        end
        height = 0;
      end
      3: begin
        height = 2;
        width = 2;
      end
      4: begin
        height = 2;
        width = 3;
      end
      5: begin
        zero_s5_triple(triple);
        columns[0:2] = triple;
        height = 3;
        width = 3;
      end
      6: begin
        zero_s5_triple(triple);
        rows[0:2] = triple;
        height = 3;
        width = 3;
      end
      8: begin
        repeat (8 + random_below(33)) begin
          origin_row = random_below(ROWS);
          repeat (2) begin
            origin_column = random_below(ROWS);
            model_rows[origin_row][origin_column] ^= 1'b1;
          end
        end
        height = 0;
      end
      default: begin
        height = 3 + random_below(2);
        width = 3 + random_below(2);
      end
    endcase
    for (int i = 0; i < height; i++) begin
      for (int j = 0; j < width; j++) begin
        if (kind != 7 || random_below(3) != 0) begin
          model_rows[rows[i]][columns[j]] ^= 1'b1;
        end
      end
    end
  endfunction


  // Adds generated cases to the case words: a codeword made as the sum of error-free case
  // codewords, and an error pattern whose decode the model gives. The decode depends only on
  // the pattern, because every syndrome of a codeword is zero.
  function automatic void add_model_cases(input int count);
    int clean [MAX_CODEWORDS];
    int clean_count;
    bit same;
    logic [127:0] base [ROWS];
    logic [127:0] pattern [ROWS];
    int codeword;
    int target;
    int attempts;
    bit reached;

    clean_count = 0;
    for (int index = 0; index < file_codewords; index++) begin
      same = case_status(index) == 11'h000;
      for (int row = 0; row < ROWS; row++) begin
        same &= case_words[received_word(index, row)] == case_words[expected_word(index, row)];
      end
      if (same) begin
        clean[clean_count] = index;
        clean_count++;
      end
    end

    for (int added = 0; added < count && codewords < MAX_CODEWORDS; added++) begin
      for (int row = 0; row < ROWS; row++) begin
        base[row] = '0;
      end
      for (int index = 0; index < clean_count; index++) begin
        if (random_below(2) == 1) begin
          for (int row = 0; row < ROWS; row++) begin
            base[row] ^= case_words[expected_word(clean[index], row)];
          end
        end
      end
      // Each case aims at one outcome: many level-1 corrections, corrections at level 2,
      // corrections at level 3, corrections from the S5 vectors, uncorrectable, level-3
      // line decodes that fail after their RS decodes succeeded, or corrections in two
      // passes in a row from level 2 on, where the syndromes of the first pass's corrections
      // feed the second pass's RS decode. Patterns are drawn until one gives it.
      target = added % 7;
      attempts = 0;
      do begin
        for (int row = 0; row < ROWS; row++) begin
          model_rows[row] = '0;
        end
        case (target)
          0: add_errors(random_below(4) == 0 ? random_below(3) : 8);
          1: add_errors(random_below(4) == 0 ? random_below(9) : 3 + random_below(2));
          2: add_errors(random_below(4) == 0 ? random_below(9) : 5 + random_below(2));
          3: add_errors(7);
          4: add_errors(random_below(9));
          5: add_errors(random_below(2) == 1 ? 4 : 7);
          default: begin
            add_errors(3 + random_below(4));
            add_errors(5 + random_below(2));
          end
        endcase
        if (target != 3 && random_below(2) == 1) begin
          add_single_errors(1 + random_below(24));
        end
        for (int row = 0; row < ROWS; row++) begin
          pattern[row] = model_rows[row];
        end
        model_decode();
        attempts++;
        case (target)
          0: reached = !model_uncorrectable;
          1: reached = !model_uncorrectable && model_flips[2] + model_flips[3] != 0;
          2: reached = !model_uncorrectable && model_flips[4] + model_flips[5] != 0;
          3: reached = !model_uncorrectable && model_outer5 != 0;
          4: reached = model_uncorrectable;
          5: reached = model_failures3 != 0;
          default: begin
            reached = !model_uncorrectable && ((model_flips[2] != 0 && model_flips[3] != 0)
                                               || (model_flips[3] != 0 && model_flips[4] != 0)
                                               || (model_flips[4] != 0 && model_flips[5] != 0));
          end
        endcase
      end while (!reached && attempts < 80);

      codeword = codewords;
      for (int row = 0; row < ROWS; row++) begin
        case_words[received_word(codeword, row)] = base[row] ^ pattern[row];
        case_words[expected_word(codeword, row)] = base[row] ^ model_rows[row];
      end
      case_words[status_word(codeword)] = {117'h0, model_status()};
      codewords++;
    end
    case_words[0] = 128'(codewords);
  endfunction

endpackage
