// Template tile: one template macro, two lanes and one carry-save stage of the product-sum.
// The lanes share port 0 of the macro on alternate steps (lane 0 on odd steps, lane 1 on even
// ones), and template writes from the register file take the port whenever they come. The
// sixteen Booth rows of the lanes join the partial sum from the tile further out, and tiles
// nearer the centre take the steps one cycle later so that each bin meets its partial sum.
module nlc_tile #(
  parameter int LANES = 8,
  parameter int TILE = 0,
  parameter int STEP_DELAY = 0,
  parameter bit CHAIN_IN = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic step_read,
  input  logic step_bin,
  input  logic [9:0] step_index,

  input  logic snap_load,
  input  logic snap_enable,
  input  logic [1:0] snap_used,
  input  logic [19:0] snap_pos,
  input  logic coef_valid,
  input  logic [$clog2(LANES)-1:0] coef_lane,
  input  logic [15:0] coef_re,
  input  logic [15:0] coef_im,

  input  logic tmpl_write,
  input  logic [8:0] tmpl_address,
  input  logic [31:0] tmpl_data,

  input  logic [2*(25+$clog2(LANES))-1:0] chain_in_i,
  input  logic [2*(25+$clog2(LANES))-1:0] chain_in_q,
  output logic [2*(25+$clog2(LANES))-1:0] chain_out_i,
  output logic [2*(25+$clog2(LANES))-1:0] chain_out_q
);

  localparam int WIDTH = 25 + $clog2(LANES);

  // Step alignment
  logic a_read;
  logic a_bin;
  logic [9:0] a_index;

  if (STEP_DELAY == 1) begin : g_step_delay
    always_ff @(posedge clk) begin
      if (rst) begin
        a_read <= 1'b0;
        a_bin <= 1'b0;
        a_index <= '0;
      end else begin
        a_read <= step_read;
        a_bin <= step_bin;
        a_index <= step_index;
      end
    end
  end else begin : g_step_direct
    assign a_read = step_read;
    assign a_bin = step_bin;
    assign a_index = step_index;
  end

  logic a_first;
  logic [1:0] a_slot;

  assign a_first = a_bin && a_index == 10'd0;
  assign a_slot = {a_read & ~a_index[0], a_read & a_index[0]};

  // Control pipeline
  logic [1:0] b_capture;
  logic [1:0] c_capture;
  logic b_bin;
  logic b_first;
  logic b_last;
  logic b_odd;
  logic c_bin;
  logic c_first;
  logic c_last;
  logic c_odd;
  logic d_bin;
  logic d_first;
  logic d_last;
  logic d_odd;
  logic [1:0] request;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_capture <= '0;
      c_capture <= '0;
      b_bin <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
      b_odd <= 1'b0;
      c_bin <= 1'b0;
      c_first <= 1'b0;
      c_last <= 1'b0;
      c_odd <= 1'b0;
      d_bin <= 1'b0;
      d_first <= 1'b0;
      d_last <= 1'b0;
      d_odd <= 1'b0;
    end else begin
      b_capture <= request & {2{~tmpl_write}};
      c_capture <= b_capture;
      b_bin <= a_bin;
      b_first <= a_first;
      b_last <= a_bin && a_index == 10'd1023;
      b_odd <= a_index[0];
      c_bin <= b_bin;
      c_first <= b_first;
      c_last <= b_last;
      c_odd <= b_odd;
      d_bin <= c_bin;
      d_first <= c_first;
      d_last <= c_last;
      d_odd <= c_odd;
    end
  end

  // Template macro port
  logic [8:0] lane_address [2];
  logic macro_select;
  logic macro_write;
  logic [8:0] macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data;

  // A template write on the west bus goes on to the macro through a clk reset,
  // since the register port has already counted it as carried out; rst clears
  // the read requests and, outside a write, the address and data.
  always_ff @(posedge clk) begin
    macro_select <= tmpl_write | (~rst & (request[0] | request[1]));
    macro_write <= tmpl_write;
    if (tmpl_write) begin
      macro_address <= tmpl_address;
    end else if (rst) begin
      macro_address <= '0;
    end else if (request[0]) begin
      macro_address <= lane_address[0];
    end else if (request[1]) begin
      macro_address <= lane_address[1];
    end
  end

  always_ff @(posedge clk) begin
    if (tmpl_write) begin
      macro_write_data <= tmpl_data;
    end else if (rst) begin
      macro_write_data <= '0;
    end
  end

  nlc_sram u_template (
    .clk(clk),
    .select(macro_select),
    .write(macro_write),
    .address(macro_address),
    .write_data(macro_write_data),
    .read_data(macro_read_data)
  );

  // Lanes
  logic [8*WIDTH-1:0] rows_i [2];
  logic [8*WIDTH-1:0] rows_q [2];

  nlc_lane #(.LANES(LANES), .INDEX(2*TILE), .SLOT(0)) u_lane_0 (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .snap_load(snap_load),
    .snap_used(snap_used[0]),
    .snap_enable(snap_enable),
    .snap_pos(snap_pos[9:0]),
    .coef_valid(coef_valid),
    .coef_lane(coef_lane),
    .coef_re(coef_re),
    .coef_im(coef_im),
    .address_slot(a_slot[0]),
    .address_start(a_first),
    .address_index(a_index),
    .read_request(request[0]),
    .read_address(lane_address[0]),
    .capture(c_capture[0]),
    .template_word(macro_read_data),
    .parity_load(c_first),
    .select_bin(d_bin),
    .select_first(d_first),
    .select_last(d_last),
    .select_odd(d_odd),
    .product_load(d_first),
    .rows_i(rows_i[0]),
    .rows_q(rows_q[0])
  );

  nlc_lane #(.LANES(LANES), .INDEX(2*TILE+1), .SLOT(1)) u_lane_1 (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .snap_load(snap_load),
    .snap_used(snap_used[1]),
    .snap_enable(snap_enable),
    .snap_pos(snap_pos[19:10]),
    .coef_valid(coef_valid),
    .coef_lane(coef_lane),
    .coef_re(coef_re),
    .coef_im(coef_im),
    .address_slot(a_slot[1]),
    .address_start(a_first),
    .address_index(a_index),
    .read_request(request[1]),
    .read_address(lane_address[1]),
    .capture(c_capture[1]),
    .template_word(macro_read_data),
    .parity_load(b_first),
    .select_bin(c_bin),
    .select_first(c_first),
    .select_last(c_last),
    .select_odd(c_odd),
    .product_load(d_first),
    .rows_i(rows_i[1]),
    .rows_q(rows_q[1])
  );

  // Carry-save stage
  logic [2*WIDTH-1:0] chain_out [2];

  // Eighteen rows (sixteen Booth rows and the incoming sum and carry) reduce to two in six
  // levels of full adders: 18, 12, 8, 6, 4, 3, 2. Each level takes the rows in threes, in
  // order, and passes the one or two left over. The adders are the kit's full- and
  // half-adder cells (nlc_csa), one cell per bit where a flat netlist of small gates took
  // about ten. live(level, row) gives the bits of a row that can be non-zero: a Booth row of
  // digit d covers bits 2d to 2d + 17, and the outer tiles have no incoming sum.
  function automatic logic [WIDTH-1:0] live(input int level, input int row);
    logic [WIDTH-1:0] masks [18];
    logic [WIDTH-1:0] next [18];
    int count;
    int groups;

    for (int r = 0; r < 16; r++) begin
      masks[r] = WIDTH'(18'h3ffff) << (2 * (r % 4));
    end
    masks[16] = CHAIN_IN ? '1 : '0;
    masks[17] = CHAIN_IN ? '1 : '0;
    count = 18;
    for (int l = 0; l < level; l++) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        next[2*g] = masks[3*g] | masks[3*g+1] | masks[3*g+2];
        next[2*g+1] = ((masks[3*g] & masks[3*g+1]) | (masks[3*g] & masks[3*g+2])
                      | (masks[3*g+1] & masks[3*g+2])) << 1;
      end
      for (int p = 0; p < count % 3; p++) begin
        next[2*groups+p] = masks[3*groups+p];
      end
      count = 2 * groups + count % 3;
      for (int r = 0; r < 18; r++) begin
        masks[r] = (r < count) ? next[r] : '0;
      end
    end
    live = masks[row];
  endfunction

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [WIDTH-1:0] level_0 [18];
    logic [WIDTH-1:0] level_1 [12];
    logic [WIDTH-1:0] level_2 [8];
    logic [WIDTH-1:0] level_3 [6];
    logic [WIDTH-1:0] level_4 [4];
    logic [WIDTH-1:0] level_5 [3];
    logic [WIDTH-1:0] level_6 [2];
    logic [2*WIDTH-1:0] chain_in;

    assign chain_in = (part == 0) ? chain_in_i : chain_in_q;

    for (genvar row = 0; row < 8; row++) begin : g_rows
      assign level_0[row] = (part == 0) ? rows_i[0][row*WIDTH +: WIDTH] : rows_q[0][row*WIDTH +: WIDTH];
      assign level_0[row+8] = (part == 0) ? rows_i[1][row*WIDTH +: WIDTH] : rows_q[1][row*WIDTH +: WIDTH];
    end
    assign level_0[16] = chain_in[WIDTH-1:0];
    assign level_0[17] = chain_in[2*WIDTH-1:WIDTH];

    for (genvar group = 0; group < 6; group++) begin : g_level_1
      nlc_csa #(
        .WIDTH(WIDTH),
        .LIVE_A(live(0, 3*group)),
        .LIVE_B(live(0, 3*group+1)),
        .LIVE_C(live(0, 3*group+2))
      ) u_csa (
        .a(level_0[3*group]),
        .b(level_0[3*group+1]),
        .c(level_0[3*group+2]),
        .sum(level_1[2*group]),
        .carry(level_1[2*group+1])
      );
    end

    for (genvar group = 0; group < 4; group++) begin : g_level_2
      nlc_csa #(
        .WIDTH(WIDTH),
        .LIVE_A(live(1, 3*group)),
        .LIVE_B(live(1, 3*group+1)),
        .LIVE_C(live(1, 3*group+2))
      ) u_csa (
        .a(level_1[3*group]),
        .b(level_1[3*group+1]),
        .c(level_1[3*group+2]),
        .sum(level_2[2*group]),
        .carry(level_2[2*group+1])
      );
    end

    for (genvar group = 0; group < 2; group++) begin : g_level_3
      nlc_csa #(
        .WIDTH(WIDTH),
        .LIVE_A(live(2, 3*group)),
        .LIVE_B(live(2, 3*group+1)),
        .LIVE_C(live(2, 3*group+2))
      ) u_csa (
        .a(level_2[3*group]),
        .b(level_2[3*group+1]),
        .c(level_2[3*group+2]),
        .sum(level_3[2*group]),
        .carry(level_3[2*group+1])
      );
    end
    assign level_3[4] = level_2[6];
    assign level_3[5] = level_2[7];

    for (genvar group = 0; group < 2; group++) begin : g_level_4
      nlc_csa #(
        .WIDTH(WIDTH),
        .LIVE_A(live(3, 3*group)),
        .LIVE_B(live(3, 3*group+1)),
        .LIVE_C(live(3, 3*group+2))
      ) u_csa (
        .a(level_3[3*group]),
        .b(level_3[3*group+1]),
        .c(level_3[3*group+2]),
        .sum(level_4[2*group]),
        .carry(level_4[2*group+1])
      );
    end

    nlc_csa #(
      .WIDTH(WIDTH),
      .LIVE_A(live(4, 0)),
      .LIVE_B(live(4, 1)),
      .LIVE_C(live(4, 2))
    ) u_level_5 (
      .a(level_4[0]),
      .b(level_4[1]),
      .c(level_4[2]),
      .sum(level_5[0]),
      .carry(level_5[1])
    );
    assign level_5[2] = level_4[3];

    nlc_csa #(
      .WIDTH(WIDTH),
      .LIVE_A(live(5, 0)),
      .LIVE_B(live(5, 1)),
      .LIVE_C(live(5, 2))
    ) u_level_6 (
      .a(level_5[0]),
      .b(level_5[1]),
      .c(level_5[2]),
      .sum(level_6[0]),
      .carry(level_6[1])
    );

    // The partial sum is data under the steps' valid flags, which are reset, so it takes no
    // reset of its own: a reset gate on its D input lay on the stage's critical path.
    always_ff @(posedge clk) begin
      chain_out[part] <= {level_6[1], level_6[0]};
    end
  end

  assign chain_out_i = chain_out[0];
  assign chain_out_q = chain_out[1];

endmodule
