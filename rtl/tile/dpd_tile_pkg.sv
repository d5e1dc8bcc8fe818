package dpd_tile_pkg;

  // terms: 0 to 2 linear, 3 to 5 squares, 6 to 8 cross products, 9 on cubes
  localparam longint COEFFICIENT_MIN = -2048;
  localparam longint COEFFICIENT_MAX = 2047;

  function automatic longint operand_min(int t);
    if (t < 3) begin
      return -8192;
    end else if (t < 6) begin
      return 0;
    end else if (t < 9) begin
      return -512 * 511;
    end else begin
      return -512 * 512 * 512;
    end
  endfunction

  function automatic longint operand_max(int t);
    if (t < 3) begin
      return 8191;
    end else if (t < 9) begin
      return 512 * 512;
    end else if (t < 12) begin
      return 511 * 511 * 511;
    end else begin
      return 512 * 512 * 511;
    end
  endfunction

  // exact width of a range: two's complement if it holds negative values
  function automatic int range_bits(longint low, longint high);
    int bits = 1;
    if (low < 0) begin
      while (low < -(64'sd1 <<< (bits - 1)) || high > (64'sd1 <<< (bits - 1)) - 1) begin
        bits++;
      end
    end else begin
      while (high > (64'sd1 <<< bits) - 1) begin
        bits++;
      end
    end
    return bits;
  endfunction

  function automatic longint product_min(longint a_low, longint a_high, longint b_low, longint b_high);
    longint corners [4] = '{a_low * b_low, a_low * b_high, a_high * b_low, a_high * b_high};
    longint result = corners[0];
    for (int i = 1; i < 4; i++) begin
      if (corners[i] < result) begin
        result = corners[i];
      end
    end
    return result;
  endfunction

  function automatic longint product_max(longint a_low, longint a_high, longint b_low, longint b_high);
    longint corners [4] = '{a_low * b_low, a_low * b_high, a_high * b_low, a_high * b_high};
    longint result = corners[0];
    for (int i = 1; i < 4; i++) begin
      if (corners[i] > result) begin
        result = corners[i];
      end
    end
    return result;
  endfunction

  function automatic int operand_bits(int t);
    return range_bits(operand_min(t), operand_max(t));
  endfunction

  function automatic int operand_offset(int t);
    int offset = 0;
    for (int u = 0; u < t; u++) begin
      offset += operand_bits(u);
    end
    return offset;
  endfunction

  // place where the coefficient multiply splits an operand (0 keeps it whole)
  function automatic int operand_split(int t);
    return t < 3 ? 0 : t < 9 ? 10 : 14;
  endfunction

  // weight of a term in S and the range of the weighted sum
  function automatic int term_shift(int t);
    return t < 3 ? 15 : t < 9 ? 9 : 0;
  endfunction

  function automatic longint term_min(int t);
    return product_min(COEFFICIENT_MIN, COEFFICIENT_MAX, operand_min(t), operand_max(t));
  endfunction

  function automatic longint term_max(int t);
    return product_max(COEFFICIENT_MIN, COEFFICIENT_MAX, operand_min(t), operand_max(t));
  endfunction

  function automatic int class_bits(int first, int last);
    longint low = 0;
    longint high = 0;
    for (int t = first; t <= last; t++) begin
      low += term_min(t);
      high += term_max(t);
    end
    return range_bits(low, high);
  endfunction

  function automatic longint sum_min(int num_terms);
    longint low = 0;
    for (int t = 0; t < num_terms; t++) begin
      low += term_min(t) <<< term_shift(t);
    end
    return low;
  endfunction

  function automatic longint sum_max(int num_terms);
    longint high = 0;
    for (int t = 0; t < num_terms; t++) begin
      high += term_max(t) <<< term_shift(t);
    end
    return high;
  endfunction

  function automatic int sum_bits(int num_terms);
    return range_bits(sum_min(num_terms), sum_max(num_terms));
  endfunction

  // y before saturation: (S + 2^24 - sign) >>> 25
  function automatic int rounded_bits(int num_terms);
    return range_bits((sum_min(num_terms) + 16777215) >>> 25, (sum_max(num_terms) + 16777216) >>> 25);
  endfunction

endpackage
