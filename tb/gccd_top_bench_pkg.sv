// Error patterns of the top bench that reach the outer decoders and column lists of every lane
package gccd_top_bench_pkg;

  import gccd_bench_pkg::*;

  // Two lines whose positions differ by 85 have the same cube, so a line with errors at
  // just those two has S3 = 0 and its outer S3 vector shows no error.
  localparam int CUBE_STEP = 85;

  // Positions that differ by 51 have the same fifth power
  localparam int FIFTH_STEP = 51;

  // Kinds of pattern, each aimed at one outer decode
  typedef enum int {
    ROW_LEVEL2_PAIR,
    ROW_LEVEL2_TRIPLE,
    ROW_LEVEL3_ONE,
    ROW_LEVEL3_TWO,
    COLUMN_LEVEL2_TRIPLE,
    COLUMN_LEVEL3_ONE,
    COLUMN_LEVEL3_TWO,
    COLUMN_LISTS
  } pattern_t;

  localparam int PATTERN_KINDS = 8;

  // Columns that the list patterns use in turn: bit 28 of every tile column, one more in
  // the second tile column and the last column of the codeword
  localparam int LIST_COLUMNS = 6;
  localparam int LIST_COLUMN [LIST_COLUMNS] = '{46, 92, 28, 60, 124, 127};

  function automatic void flip_bit(input bit transposed, input int line, input int crossing);
    if (transposed) begin
      model_rows[crossing][line] ^= 1'b1;
    end else begin
      model_rows[line][crossing] ^= 1'b1;
    end
  endfunction

  function automatic bit in_list(input int value, input int list [$]);
    foreach (list[index]) begin
      if (list[index] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Line indices step by an odd stride from a random start, so that over a run the errors
  // of the outer vectors move over every line index
  localparam int LINE_STRIDE = 37;

  int line_next = -1;

  function automatic int pick_line(input int taken [$]);
    int line;
    if (line_next < 0) begin
      line_next = random_below(ROWS);
    end
    do begin
      line = line_next;
      line_next = (line_next + LINE_STRIDE) % ROWS;
    end while (in_list(line, taken));
    return line;
  endfunction

  // Locator of a line index, whose bit sits at position 127 - index
  function automatic logic [7:0] locator_of(input int index);
    return alpha_pow(ROWS - 1 - index);
  endfunction

  // A line index that makes S5 = 0 with the two given, or -1
  function automatic int fifth_partner(input int first, input int second);
    logic [7:0] target;
    int index;
    int start;
    target = gf_pow(locator_of(first), 5) ^ gf_pow(locator_of(second), 5);
    start = random_below(ROWS);
    for (int step = 0; step < ROWS; step++) begin
      index = (start + step) % ROWS;
      if (index != first && index != second && gf_pow(locator_of(index), 5) == target) begin
        return index;
      end
    end
    return -1;
  endfunction

  // A line index whose error with the two given leaves p = 0 in the level-3 locator
  // w^3 + p w + dt, the case that the decoder solves by a cube root, or -1
  function automatic int cube_partner(input int first, input int second);
    logic [7:0] x1;
    logic [7:0] x2;
    logic [7:0] x3;
    int index;
    int start;
    x1 = locator_of(first);
    x2 = locator_of(second);
    start = random_below(ROWS);
    for (int step = 0; step < ROWS; step++) begin
      index = (start + step) % ROWS;
      x3 = locator_of(index);
      if (index != first && index != second
          && (gf_mul(x1, x1) ^ gf_mul(x2, x2) ^ gf_mul(x3, x3) ^ gf_mul(x1, x2) ^ gf_mul(x1, x3)
              ^ gf_mul(x2, x3)) == 8'h00) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Three lines with 3 errors each on four crossing lines a, b, c and d: {a, b, c},
  // {a, b, d} and {a, c, d}. The first set has S5 = 0, and with one_error d has the fifth
  // power of c, so the S5 vector of the lines shows one or two errors and the S3 vector
  // three. The crossing lines keep two or three errors each, so level 2 leaves them to
  // level 3. With cube, the third line takes the decoder's cube root.
  function automatic void add_level3(input bit transposed, input bit one_error, input bit cube);
    int lines [$];
    int crossing [4];
    bit found;
    found = 1'b0;
    while (!found) begin
      crossing[2] = random_below(ROWS);
      if (one_error) begin
        crossing[3] = crossing[2] + (random_below(2) == 1 ? FIFTH_STEP : -FIFTH_STEP);
      end else begin
        crossing[3] = random_below(ROWS);
      end
      if (crossing[3] < 0 || crossing[3] >= ROWS || crossing[3] == crossing[2]) begin
        continue;
      end
      crossing[0] = cube ? cube_partner(crossing[2], crossing[3]) : random_below(ROWS);
      if (crossing[0] < 0 || crossing[0] == crossing[2] || crossing[0] == crossing[3]) begin
        continue;
      end
      crossing[1] = fifth_partner(crossing[0], crossing[2]);
      found = crossing[1] >= 0 && crossing[1] != crossing[3];
    end
    repeat (3) begin
      lines.push_back(pick_line(lines));
    end
    flip_bit(transposed, lines[0], crossing[0]);
    flip_bit(transposed, lines[0], crossing[1]);
    flip_bit(transposed, lines[0], crossing[2]);
    flip_bit(transposed, lines[1], crossing[0]);
    flip_bit(transposed, lines[1], crossing[1]);
    flip_bit(transposed, lines[1], crossing[3]);
    flip_bit(transposed, lines[2], crossing[0]);
    flip_bit(transposed, lines[2], crossing[2]);
    flip_bit(transposed, lines[2], crossing[3]);
  endfunction

  // A block of count lines by width crossing lines
  function automatic void add_block(input bit transposed, input int count, input int width);
    int lines [$];
    int crossing [$];
    repeat (count) begin
      lines.push_back(pick_line(lines));
    end
    repeat (width) begin
      crossing.push_back(pick_line(crossing));
    end
    foreach (lines[line]) begin
      foreach (crossing[index]) begin
        flip_bit(transposed, lines[line], crossing[index]);
      end
    end
  endfunction

  // Blocks on rows r and r + 85 over columns c, c + 85 and one more. Every column of
  // them has S3 = 0, so C2 corrects both of its errors with no help from the outer code
  // while the rows, with three errors, defeat R2. Each column gets two list entries, one
  // in the upper half of the codeword and one in the lower.
  function automatic void add_column_entries(input int blocks, input int first_column);
    int rows [$];
    int columns [$];
    int block_columns [3];
    int row;
    int target;
    int pair;
    int extra;
    for (int block = 0; block < blocks; block++) begin
      do begin
        row = random_below(ROWS - CUBE_STEP);
      end while (in_list(row, rows));
      rows.push_back(row);

      // One column of each block from the list, as a pair member where it can be one
      target = LIST_COLUMN[(first_column + block) % LIST_COLUMNS];
      pair = -1;
      extra = -1;
      if (target < ROWS - CUBE_STEP || target >= CUBE_STEP) begin
        pair = target % CUBE_STEP;
      end else begin
        extra = target;
      end
      if (pair < 0 || in_list(pair, columns) || in_list(pair + CUBE_STEP, columns)) begin
        do begin
          pair = random_below(ROWS - CUBE_STEP);
        end while (in_list(pair, columns) || in_list(pair + CUBE_STEP, columns) || pair == extra
                   || pair + CUBE_STEP == extra);
      end
      while (extra < 0 || in_list(extra, columns) || extra == pair || extra == pair + CUBE_STEP) begin
        extra = random_below(ROWS);
      end
      columns.push_back(pair);
      columns.push_back(pair + CUBE_STEP);
      columns.push_back(extra);
      foreach (block_columns[index]) begin
        block_columns[index] = index == 2 ? extra : pair + index * CUBE_STEP;
        model_rows[row][block_columns[index]] ^= 1'b1;
        model_rows[row + CUBE_STEP][block_columns[index]] ^= 1'b1;
      end
    end
  endfunction

  function automatic void add_pattern(input pattern_t kind, input int variant);
    case (kind)
      ROW_LEVEL2_PAIR: add_block(1'b0, 2, 2);
      ROW_LEVEL2_TRIPLE: add_block(1'b0, 3, 2);
      ROW_LEVEL3_ONE: add_level3(1'b0, 1'b1, variant % 2 == 1);
      ROW_LEVEL3_TWO: add_level3(1'b0, 1'b0, variant % 2 == 0);
      COLUMN_LEVEL2_TRIPLE: begin
        add_block(1'b0, 2, 3);
        add_column_entries(3, variant);
      end
      COLUMN_LEVEL3_ONE: begin
        add_level3(1'b1, 1'b1, variant % 2 == 1);
        add_column_entries(3, variant);
      end
      COLUMN_LEVEL3_TWO: begin
        add_level3(1'b1, 1'b0, variant % 2 == 0);
        add_column_entries(3, variant);
      end
      default: add_column_entries(8, variant);
    endcase
  endfunction

  // The pattern reached the pass it aims at, and the codeword decodes
  function automatic bit pattern_reached(input pattern_t kind);
    if (model_uncorrectable) begin
      return 1'b0;
    end
    case (kind)
      ROW_LEVEL2_PAIR, ROW_LEVEL2_TRIPLE: return model_flips[2] != 0;
      ROW_LEVEL3_ONE, ROW_LEVEL3_TWO: return model_flips[4] != 0 && model_outer5 != 0;
      COLUMN_LEVEL2_TRIPLE, COLUMN_LISTS: return model_flips[3] != 0;
      default: return model_flips[5] != 0 && model_outer5 != 0;
    endcase
  endfunction

  // Adds one case of the given kind to the case words, on a sum of error-free case
  // codewords, and returns its number
  function automatic int add_pattern_case(input pattern_t kind, input int variant);
    logic [127:0] base [ROWS];
    logic [127:0] pattern [ROWS];
    int attempts;
    int codeword;
    bit same;

    for (int row = 0; row < ROWS; row++) begin
      base[row] = '0;
    end
    for (int index = 0; index < file_codewords; index++) begin
      same = case_status(index) == 11'h000 && random_below(2) == 1;
      for (int row = 0; row < ROWS && same; row++) begin
        same = case_words[received_word(index, row)] == case_words[expected_word(index, row)];
      end
      if (same) begin
        for (int row = 0; row < ROWS; row++) begin
          base[row] ^= case_words[expected_word(index, row)];
        end
      end
    end

    // The field tables are built by the first decode, and the patterns need them before it
    if (!gf_ready) begin
      gf_init();
    end

    attempts = 0;
    do begin
      for (int row = 0; row < ROWS; row++) begin
        model_rows[row] = '0;
      end
      add_pattern(kind, variant);
      for (int row = 0; row < ROWS; row++) begin
        pattern[row] = model_rows[row];
      end
      model_decode();
      attempts++;
    end while (!pattern_reached(kind) && attempts < 40);

    codeword = codewords;
    for (int row = 0; row < ROWS; row++) begin
      case_words[received_word(codeword, row)] = base[row] ^ pattern[row];
      case_words[expected_word(codeword, row)] = base[row] ^ model_rows[row];
    end
    case_words[status_word(codeword)] = {117'h0, model_status()};
    codewords++;
    return codeword;
  endfunction

endpackage
