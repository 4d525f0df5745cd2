// Final stage of the product-sum, at the centre of the strip.
// The partial sums of both tile chains meet the buffered bin (times 128) and one constant in a
// three-level carry-save compressor. The constant completes the sign extension of every Booth
// row of every lane and adds the rounding term 64. A carry-propagate adder, the shift by 7 and
// saturation to 16 bits follow in the next stage.
module nlc_sum #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic [2*(25+$clog2(LANES))-1:0] left_i,
  input  logic [2*(25+$clog2(LANES))-1:0] left_q,
  input  logic [2*(25+$clog2(LANES))-1:0] right_i,
  input  logic [2*(25+$clog2(LANES))-1:0] right_q,
  input  logic bin_valid,
  input  logic [31:0] bin_data,

  output logic result_valid,
  output logic [31:0] result_data
);

  localparam int WIDTH = 25 + $clog2(LANES);

  // Each lane has eight rows per component, and row d of a group carries -2^17 * 4^d.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(64) - WIDTH'(LANES * 85 * (1 << 18));

  function automatic logic [2*WIDTH-1:0] full_adders(input logic [WIDTH-1:0] a,
                                                     input logic [WIDTH-1:0] b,
                                                     input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    full_adders = {carry, sum};
  endfunction

  // The input is the total without its seven fraction bits.
  function automatic logic [15:0] saturate(input logic [WIDTH-8:0] shifted);
    if (shifted[WIDTH-8:15] == '0 || shifted[WIDTH-8:15] == '1) begin
      saturate = shifted[15:0];
    end else begin
      saturate = {shifted[WIDTH-8], {15{~shifted[WIDTH-8]}}};
    end
  endfunction

  logic compressed_valid;
  logic [WIDTH-1:0] compressed [2][2];

  always_ff @(posedge clk) begin
    if (rst) begin
      compressed_valid <= 1'b0;
    end else begin
      compressed_valid <= bin_valid;
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [WIDTH-1:0] level_0 [6];
    logic [WIDTH-1:0] level_1 [4];
    logic [WIDTH-1:0] level_2 [3];
    logic [WIDTH-1:0] level_3 [2];
    logic [2*WIDTH-1:0] left;
    logic [2*WIDTH-1:0] right;
    logic [15:0] sample;

    assign left = (part == 0) ? left_i : left_q;
    assign right = (part == 0) ? right_i : right_q;
    assign sample = (part == 0) ? bin_data[31:16] : bin_data[15:0];

    assign level_0[0] = left[WIDTH-1:0];
    assign level_0[1] = left[2*WIDTH-1:WIDTH];
    assign level_0[2] = {{(WIDTH-23){sample[15]}}, sample, 7'd0};
    assign level_0[3] = right[WIDTH-1:0];
    assign level_0[4] = right[2*WIDTH-1:WIDTH];
    assign level_0[5] = OFFSET;

    for (genvar group = 0; group < 2; group++) begin : g_level_1
      assign {level_1[2*group+1], level_1[2*group]} =
        full_adders(level_0[3*group], level_0[3*group+1], level_0[3*group+2]);
    end

    assign {level_2[1], level_2[0]} = full_adders(level_1[0], level_1[1], level_1[2]);
    assign level_2[2] = level_1[3];

    assign {level_3[1], level_3[0]} = full_adders(level_2[0], level_2[1], level_2[2]);

    always_ff @(posedge clk) begin
      if (rst) begin
        compressed[part][0] <= '0;
        compressed[part][1] <= '0;
      end else begin
        compressed[part][0] <= level_3[0];
        compressed[part][1] <= level_3[1];
      end
    end
  end

  // Carry-propagate adder, rounding shift and saturation
  // Of the seven fraction bits only their carry is needed, and a + b carries out of 7 bits
  // exactly when a > ~b.
  logic carry_i;
  logic carry_q;
  logic [WIDTH-8:0] total_i;
  logic [WIDTH-8:0] total_q;

  assign carry_i = compressed[0][0][6:0] > ~compressed[0][1][6:0];
  assign carry_q = compressed[1][0][6:0] > ~compressed[1][1][6:0];
  assign total_i = compressed[0][0][WIDTH-1:7] + compressed[0][1][WIDTH-1:7] + (WIDTH-7)'(carry_i);
  assign total_q = compressed[1][0][WIDTH-1:7] + compressed[1][1][WIDTH-1:7] + (WIDTH-7)'(carry_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_data <= '0;
    end else begin
      result_valid <= compressed_valid;
      result_data[31:16] <= saturate(total_i);
      result_data[15:0] <= saturate(total_q);
    end
  end

endmodule
