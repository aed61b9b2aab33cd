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

  // Directed cases
  // Each one draws an error pattern on a sum of clean case codewords, decodes it with the
  // model and is kept once the model's flips per pass are the ones it aims at.
  logic [127:0] base_rows [ROWS];
  logic [127:0] pattern_rows [ROWS];

  function automatic bit clean_case(input int index);
    bit same;
    same = case_status(index) == 11'h000;
    for (int row = 0; row < ROWS; row++) begin
      same &= case_words[received_word(index, row)] == case_words[expected_word(index, row)];
    end
    return same;
  endfunction

  // The sum holds at least one clean codeword, so that some of its bits are 1
  function automatic void draw_base();
    int first_clean;
    bit taken;
    first_clean = -1;
    taken = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      base_rows[row] = '0;
      pattern_rows[row] = '0;
    end
    for (int index = 0; index < file_codewords; index++) begin
      if (clean_case(index)) begin
        if (first_clean < 0) begin
          first_clean = index;
        end
        if (random_below(2) == 1) begin
          taken = 1'b1;
          for (int row = 0; row < ROWS; row++) begin
            base_rows[row] ^= case_words[expected_word(index, row)];
          end
        end
      end
    end
    if (!taken && first_clean >= 0) begin
      for (int row = 0; row < ROWS; row++) begin
        base_rows[row] = case_words[expected_word(first_clean, row)];
      end
    end
  endfunction

  // S1 of errors at the given line indices
  function automatic logic [7:0] index_s1(input int index [3], input int count);
    logic [7:0] sum;
    sum = 8'h00;
    for (int error = 0; error < count; error++) begin
      sum ^= alpha_pow(127 - index[error]);
    end
    return sum;
  endfunction

  // A level-1 decode of the line neither corrects nor miscorrects
  function automatic bit level1_quiet(input logic [7:0] s1);
    return s1 == 8'h00 || gf_log[s1] > 127;
  endfunction

  // Three distinct line indices whose bits at positions 127 - index sum to zero in the
  // syndrome of the given weight
  function automatic void zero_weight_triple(input int weight, output int index [3]);
    logic [7:0] sum;
    bit found;
    found = 1'b0;
    while (!found) begin
      index[0] = random_below(ROWS);
      index[1] = random_below(ROWS);
      sum = alpha_pow(weight * (127 - index[0])) ^ alpha_pow(weight * (127 - index[1]));
      for (int third = 0; third < ROWS && !found; third++) begin
        if (third != index[0] && third != index[1] && index[0] != index[1]
            && alpha_pow(weight * (127 - third)) == sum) begin
          index[2] = third;
          found = 1'b1;
        end
      end
    end
  endfunction

  function automatic void shuffle(ref int values [32]);
    int other;
    int value;
    for (int index = 31; index > 0; index--) begin
      other = random_below(index + 1);
      value = values[index];
      values[index] = values[other];
      values[other] = value;
    end
  endfunction

  function automatic bit decode_pattern(input int flips [6]);
    bit same;
    for (int row = 0; row < ROWS; row++) begin
      model_rows[row] = pattern_rows[row];
    end
    model_decode();
    same = !model_uncorrectable;
    for (int pass = 0; pass < 6; pass++) begin
      same &= model_flips[pass] == flips[pass];
    end
    return same;
  endfunction

  // Appends the last decoded pattern as a case
  function automatic void keep_pattern();
    for (int row = 0; row < ROWS; row++) begin
      case_words[received_word(codewords, row)] = base_rows[row] ^ pattern_rows[row];
      case_words[expected_word(codewords, row)] = base_rows[row] ^ model_rows[row];
    end
    case_words[status_word(codewords)] = {117'h0, model_status()};
    codewords++;
    case_words[0] = 128'(codewords);
  endfunction

  // C1 corrects all 128 columns. Every column takes one error in row quarter
  // (column + shift) mod 4, and the rows take the errors in pairs that level 1 can't place.
  function automatic bit draw_column_sweep(input int shift);
    int columns [32];
    int rows [32];
    int pair [3];
    int count;
    int partner;
    int value;
    bit paired;
    for (int quarter = 0; quarter < 4; quarter++) begin
      count = 0;
      for (int column = 0; column < ROWS; column++) begin
        if ((column + shift) % 4 == quarter) begin
          columns[count] = column;
          count++;
        end
      end
      for (int index = 0; index < 32; index++) begin
        rows[index] = 32 * quarter + index;
      end
      shuffle(rows);

      paired = 1'b0;
      for (int attempt = 0; attempt < 50 && !paired; attempt++) begin
        shuffle(columns);
        paired = 1'b1;
        for (int first = 0; first < 32 && paired; first += 2) begin
          pair[0] = columns[first];
          partner = -1;
          for (int other = first + 1; other < 32 && partner < 0; other++) begin
            pair[1] = columns[other];
            if (level1_quiet(index_s1(pair, 2))) begin
              partner = other;
            end
          end
          if (partner < 0) begin
            paired = 1'b0;
          end else begin
            value = columns[first + 1];
            columns[first + 1] = columns[partner];
            columns[partner] = value;
          end
        end
      end
      if (!paired) begin
        return 1'b0;
      end

      for (int first = 0; first < 32; first += 2) begin
        pattern_rows[rows[first / 2]][columns[first]] ^= 1'b1;
        pattern_rows[rows[first / 2]][columns[first + 1]] ^= 1'b1;
      end
    end
    return 1'b1;
  endfunction

  // C2 corrects a 2 x 3 block. Its columns take bits 3 step to 3 step + 2 of a tile
  // column, and its six bits are 1 in the sent codeword (0 from step 11 on), so that both
  // entries of each column write that value back to a bank in C3.
  function automatic bit draw_block_sweep(input int step);
    int columns [3];
    int rows [3];
    bit level;
    bit found;
    level = step < 11;

    found = 1'b0;
    for (int attempt = 0; attempt < 100 && !found; attempt++) begin
      for (int index = 0; index < 3; index++) begin
        columns[index] = 32 * random_below(4) + (3 * step + index) % 32;
      end
      found = level1_quiet(index_s1(columns, 3));
    end
    if (!found) begin
      return 1'b0;
    end

    found = 1'b0;
    for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
      rows[0] = random_below(ROWS);
      rows[1] = random_below(ROWS);
      found = rows[0] != rows[1] && rows[0] - rows[1] != 85 && rows[1] - rows[0] != 85
        && level1_quiet(index_s1(rows, 2));
      for (int index = 0; index < 3; index++) begin
        found &= base_rows[rows[0]][columns[index]] == level && base_rows[rows[1]][columns[index]] == level;
      end
    end
    if (!found) begin
      return 1'b0;
    end

    for (int row = 0; row < 2; row++) begin
      for (int index = 0; index < 3; index++) begin
        pattern_rows[rows[row]][columns[index]] ^= 1'b1;
      end
    end
    return 1'b1;
  endfunction

  // C2 corrects a triangle, three rows and three columns with two errors each, and R3 a
  // 3 x 3 block. The block's rows sum to zero in S3, so that the outer code of C2 sees only
  // the triangle, and its columns sum to zero in S5. R3's outer syndromes then take in the
  // S1, S3 and S5 changes of C2's corrections, from three different pairs of rows.
  function automatic bit draw_outer_chain();
    int triangle_rows [3];
    int triangle_columns [3];
    int block_rows [3];
    int block_columns [3];
    int pair [3];
    bit found;

    zero_weight_triple(3, block_rows);
    found = 1'b0;
    for (int attempt = 0; attempt < 200 && !found; attempt++) begin
      zero_weight_triple(5, block_columns);
      found = level1_quiet(index_s1(block_columns, 3)) && level1_quiet(index_s1(block_rows, 3));
    end
    if (!found) begin
      return 1'b0;
    end

    // Corner n of the triangle holds row n in columns n and n + 2 (mod 3)
    found = 1'b0;
    for (int attempt = 0; attempt < 1000 && !found; attempt++) begin
      for (int index = 0; index < 3; index++) begin
        triangle_rows[index] = random_below(ROWS);
        triangle_columns[index] = random_below(ROWS);
      end
      found = 1'b1;
      for (int index = 0; index < 3; index++) begin
        pair[0] = triangle_rows[index];
        pair[1] = triangle_rows[(index + 1) % 3];
        found &= pair[0] != pair[1] && pair[0] - pair[1] != 85 && pair[1] - pair[0] != 85
          && level1_quiet(index_s1(pair, 2));
        pair[0] = triangle_columns[index];
        pair[1] = triangle_columns[(index + 2) % 3];
        found &= pair[0] != pair[1] && level1_quiet(index_s1(pair, 2));
        for (int other = 0; other < 3; other++) begin
          found &= triangle_rows[index] != block_rows[other] && triangle_columns[index] != block_columns[other];
        end
      end
    end
    if (!found) begin
      return 1'b0;
    end

    for (int index = 0; index < 3; index++) begin
      pattern_rows[triangle_rows[index]][triangle_columns[index]] ^= 1'b1;
      pattern_rows[triangle_rows[index]][triangle_columns[(index + 2) % 3]] ^= 1'b1;
      for (int other = 0; other < 3; other++) begin
        pattern_rows[block_rows[index]][block_columns[other]] ^= 1'b1;
      end
    end
    return 1'b1;
  endfunction

  // Patterns whose level-3 decodes take the cube root, where S5 of a line equals S1^5. Few
  // correctable patterns have such a line, so these came from a search with the reference
  // model, one for each of the five norms that a cube can have. Each error is a row and a
  // column, and -1 fills the unused places.
  localparam int CUBE_CASES = 5;
  localparam int CUBE_ERRORS = 8;
  localparam int CUBE_PATTERNS [CUBE_CASES][CUBE_ERRORS][2] = '{
    '{'{18, 45}, '{18, 123}, '{64, 45}, '{64, 71}, '{64, 123}, '{82, 45}, '{82, 71}, '{106, 123}},
    '{'{4, 85}, '{4, 112}, '{63, 70}, '{63, 112}, '{98, 70}, '{98, 85}, '{98, 112}, '{-1, -1}},
    '{'{27, 18}, '{27, 36}, '{27, 119}, '{77, 18}, '{77, 119}, '{103, 18}, '{103, 36}, '{103, 58}},
    '{'{11, 9}, '{11, 20}, '{37, 18}, '{37, 20}, '{37, 26}, '{99, 20}, '{99, 26}, '{111, 9}},
    '{'{72, 0}, '{72, 2}, '{72, 56}, '{81, 2}, '{81, 56}, '{81, 127}, '{88, 0}, '{88, 127}}
  };
  localparam int CUBE_FLIPS [CUBE_CASES][6] = '{
    '{1, 1, 0, 2, 0, 6},
    '{2, 3, 0, 2, 0, 6},
    '{2, 4, 0, 2, 0, 6},
    '{3, 5, 0, 0, 0, 6},
    '{2, 2, 2, 0, 6, 0}
  };

  // These take the first clean codeword as it is, so that they draw no random numbers
  function automatic void add_cube_cases();
    int clean;
    int row;
    int column;
    clean = -1;
    for (int index = file_codewords - 1; index >= 0; index--) begin
      if (clean_case(index)) begin
        clean = index;
      end
    end
    for (int pattern = 0; pattern < CUBE_CASES && codewords < MAX_CODEWORDS; pattern++) begin
      for (int line = 0; line < ROWS; line++) begin
        base_rows[line] = clean >= 0 ? case_words[expected_word(clean, line)] : '0;
        pattern_rows[line] = '0;
      end
      for (int error = 0; error < CUBE_ERRORS; error++) begin
        row = CUBE_PATTERNS[pattern][error][0];
        column = CUBE_PATTERNS[pattern][error][1];
        if (row >= 0) begin
          pattern_rows[row][column] ^= 1'b1;
        end
      end
      if (!decode_pattern(CUBE_FLIPS[pattern])) begin
        fail($sformatf("bench model: cube pattern %0d decodes to flips %p", pattern, model_flips));
      end
      keep_pattern();
    end
  endfunction

  // Adds the directed cases: cube roots, column sweeps in the four row quarters, block sweeps
  // over the 32 bits of a tile column, and C2 to R3 chains
  function automatic void add_list_cases(input int chains);
    int attempts;
    bit reached;
    if (!gf_ready) begin
      gf_init();
    end
    add_cube_cases();

    for (int shift = 0; shift < 4 && codewords < MAX_CODEWORDS; shift++) begin
      attempts = 0;
      do begin
        draw_base();
        reached = draw_column_sweep(shift) && decode_pattern('{0, 128, 0, 0, 0, 0});
        attempts++;
      end while (!reached && attempts < 20);
      if (!reached) begin
        fail($sformatf("bench model: no column sweep for shift %0d", shift));
      end
      keep_pattern();
    end

    for (int step = 0; step < 13 && codewords < MAX_CODEWORDS; step++) begin
      attempts = 0;
      do begin
        draw_base();
        reached = draw_block_sweep(step) && decode_pattern('{0, 0, 0, 6, 0, 0});
        attempts++;
      end while (!reached && attempts < 40);
      if (!reached) begin
        fail($sformatf("bench model: no block for step %0d", step));
      end
      keep_pattern();
    end

    for (int chain = 0; chain < chains && codewords < MAX_CODEWORDS; chain++) begin
      attempts = 0;
      do begin
        draw_base();
        reached = draw_outer_chain() && decode_pattern('{0, 0, 0, 6, 9, 0});
        attempts++;
      end while (!reached && attempts < 40);
      if (!reached) begin
        fail($sformatf("bench model: no C2 to R3 chain %0d", chain));
      end
      keep_pattern();
    end
  endfunction

endpackage
