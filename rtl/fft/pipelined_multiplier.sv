// Pipelined signed multiplier

module pipelined_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int LAST_NEGATE = 2 * DIGITS - 2;

  // The last digit's negate bit shares the constant row unless the two overlap
  localparam bit SEPARATE_NEGATE = LAST_NEGATE >= ROW_WIDTH - 1;
  localparam int ROWS = DIGITS + 1 + int'(SEPARATE_NEGATE);

  function automatic int next_count(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_base(input int level);
    int base;
    base = 0;
    for (int previous = 0; previous < level; previous++) begin
      base = base + level_count(previous);
    end
    return base;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    for (int level = 0; level < 32; level++) begin
      if (level_count(level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  // Replace the sign extension of every row by its inverted sign bit and one constant
  function automatic logic [PRODUCT_WIDTH-1:0] sign_constant();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PRODUCT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int NODES = level_base(LEVELS) + 2;

  logic [2*DIGITS:0]        b_extended;
  logic [ROW_WIDTH-1:0]     single;
  logic [ROW_WIDTH-1:0]     double;
  logic [DIGITS-1:0]        select_single;
  logic [DIGITS-1:0]        select_double;
  logic [DIGITS-1:0]        negate;
  logic [ROW_WIDTH-1:0]     partial [DIGITS];
  logic [PRODUCT_WIDTH-1:0] row [ROWS];
  logic [PRODUCT_WIDTH-1:0] node [NODES];
  logic [PRODUCT_WIDTH-1:0] sum_vector;
  logic [PRODUCT_WIDTH-1:0] carry_vector;

  assign b_extended = {(2 * DIGITS)'(b), 1'b0};
  assign single = ROW_WIDTH'(a);
  assign double = {a, 1'b0};

  // Recode b into radix-4 digits
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      select_single[digit] = b_extended[2*digit+1] ^ b_extended[2*digit];
      select_double[digit] = (b_extended[2*digit+2] & ~b_extended[2*digit+1] & ~b_extended[2*digit])
                           | (~b_extended[2*digit+2] & b_extended[2*digit+1] & b_extended[2*digit]);
      negate[digit] = b_extended[2*digit+2];
    end
  end

  // Select the partial products
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      partial[digit] = (({ROW_WIDTH{select_single[digit]}} & single) | ({ROW_WIDTH{select_double[digit]}} & double))
                     ^ {ROW_WIDTH{negate[digit]}};
    end
  end

  // Place the rows, each carrying the negate bit of the row below
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      row[digit] = PRODUCT_WIDTH'({~partial[digit][ROW_WIDTH-1], partial[digit][ROW_WIDTH-2:0]}) << (2 * digit);
      if (digit > 0) begin
        row[digit][2*digit-2] = negate[digit-1];
      end
    end

    row[DIGITS] = sign_constant();
    if (SEPARATE_NEGATE) begin
      row[ROWS-1] = PRODUCT_WIDTH'(negate[DIGITS-1]) << LAST_NEGATE;
    end else begin
      row[DIGITS][LAST_NEGATE] = negate[DIGITS-1];
    end
  end

  for (genvar i = 0; i < ROWS; i++) begin : load
    assign node[i] = row[i];
  end

  // Reduce the rows with 3:2 compressors
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = level_count(level);
    localparam int BASE = level_base(level);
    localparam int NEXT = BASE + COUNT;

    for (genvar group = 0; group < COUNT / 3; group++) begin : compress
      localparam int FIRST = BASE + 3 * group;

      assign node[NEXT+2*group] = node[FIRST] ^ node[FIRST+1] ^ node[FIRST+2];
      assign node[NEXT+2*group+1] = ((node[FIRST] & node[FIRST+1])
                                   | (node[FIRST] & node[FIRST+2])
                                   | (node[FIRST+1] & node[FIRST+2])) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : pass
      assign node[NEXT+2*(COUNT/3)+rest] = node[BASE+3*(COUNT/3)+rest];
    end
  end

  // Register the carry-save pair
  always_ff @(posedge clk) begin
    sum_vector <= node[NODES-2];
    carry_vector <= node[NODES-1];
  end

  // Add the pair
  always_ff @(posedge clk) begin
    product <= signed'(sum_vector + carry_vector);
  end

endmodule
