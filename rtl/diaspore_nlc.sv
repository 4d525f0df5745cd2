// Diaspore-NLC top level
module diaspore_nlc #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rclk,
  input  logic rst_n,
  input  logic rrst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [31:0] in_data,
  input  logic in_last,
  input  logic [1:0] in_chan,

  output logic out_valid,
  input  logic out_ready,
  output logic [31:0] out_data,
  output logic out_first,
  output logic out_last,
  output logic [1:0] out_chan,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic test_mode,
  input  logic scan_en,
  // The flow stitches the scan chains between these ports.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  localparam int TILES = LANES / 2;
  localparam int WIDTH = 25 + $clog2(LANES);

  // A step reaches the output FIFO nine cycles after it is issued, and the FIFO is one entry
  // deeper. The link register holds one more bin, so the sequencer starts with eleven credits.
  localparam int PIPELINE = 9;
  localparam int FIFO_DEPTH = PIPELINE + 1;

  assign scan_out = '0;

  // Resets
  logic rst;
  logic rst_port;
  logic rrst;
  logic rrst_port;

  nlc_reset_sync u_reset_clk (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .rst_port(rst_port),
    .rst(rst)
  );

  nlc_reset_sync u_reset_rclk (
    .clk(rclk),
    .reset_n(rrst_n),
    .test_mode(test_mode),
    .rst_port(rrst_port),
    .rst(rrst)
  );

  // Register port
  logic ctrl_enable;
  logic [4*32-1:0] thresholds;
  logic [4:0] gain_index;
  logic [15:0] gain_value;
  logic tmpl_write;
  logic [8:0] tmpl_address;
  logic [31:0] tmpl_data;
  logic busy;
  logic event_early_last;
  logic event_missing_last;

  nlc_regs #(.LANES(LANES)) u_regs (
    .rclk(rclk),
    .rrst(rrst),
    .rrst_port(rrst_port),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst),
    .ctrl_enable(ctrl_enable),
    .thresholds(thresholds),
    .gain_index(gain_index),
    .gain_value(gain_value),
    .tmpl_write(tmpl_write),
    .tmpl_address(tmpl_address),
    .tmpl_data(tmpl_data),
    .busy(busy),
    .event_early_last(event_early_last),
    .event_missing_last(event_missing_last)
  );

  // Input stage and ping-pong buffer
  logic det_ready;
  logic bin_valid;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic [9:0] bin_index;
  logic [31:0] bin_threshold;
  logic bin_close;
  logic bin_drop;
  logic read_valid;
  logic read_half;
  logic [9:0] read_index;
  logic [3:0] buffer_select;
  logic [3:0] buffer_write;
  logic [4*9-1:0] buffer_address;
  logic [31:0] buffer_write_data;
  logic [4*32-1:0] buffer_read_data;
  logic profile_close;
  logic [1:0] close_chan;
  logic close_enable;
  logic begin_enabled;
  logic drop_enabled;

  nlc_input u_input (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_chan(in_chan),
    .ctrl_enable(ctrl_enable),
    .thresholds(thresholds),
    .det_ready(det_ready),
    .bin_valid(bin_valid),
    .bin_i(bin_i),
    .bin_q(bin_q),
    .bin_index(bin_index),
    .bin_threshold(bin_threshold),
    .bin_close(bin_close),
    .bin_drop(bin_drop),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_index(read_index),
    .buffer_select(buffer_select),
    .buffer_write(buffer_write),
    .buffer_address(buffer_address),
    .buffer_write_data(buffer_write_data),
    .profile_close(profile_close),
    .close_chan(close_chan),
    .close_enable(close_enable),
    .begin_enabled(begin_enabled),
    .drop_enabled(drop_enabled),
    .event_early_last(event_early_last),
    .event_missing_last(event_missing_last)
  );

  nlc_sram u_buffer_0 (
    .clk(clk),
    .select(buffer_select[0]),
    .write(buffer_write[0]),
    .address(buffer_address[8:0]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[31:0])
  );

  nlc_sram u_buffer_1 (
    .clk(clk),
    .select(buffer_select[1]),
    .write(buffer_write[1]),
    .address(buffer_address[17:9]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[63:32])
  );

  nlc_sram u_buffer_2 (
    .clk(clk),
    .select(buffer_select[2]),
    .write(buffer_write[2]),
    .address(buffer_address[26:18]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[95:64])
  );

  nlc_sram u_buffer_3 (
    .clk(clk),
    .select(buffer_select[3]),
    .write(buffer_write[3]),
    .address(buffer_address[35:27]),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data[127:96])
  );

  // Detector and CORDIC
  logic snap_allow;
  logic snap_load;
  logic [LANES-1:0] snap_used;
  logic [LANES*10-1:0] snap_pos;
  logic [LANES*16-1:0] snap_i;
  logic [LANES*16-1:0] snap_q;
  logic coef_valid;
  logic [$clog2(LANES)-1:0] coef_lane;
  logic [15:0] coef_re;
  logic [15:0] coef_im;
  logic cordic_busy;

  nlc_detect #(.LANES(LANES)) u_detect (
    .clk(clk),
    .rst(rst),
    .bin_valid(bin_valid),
    .bin_i(bin_i),
    .bin_q(bin_q),
    .bin_index(bin_index),
    .bin_threshold(bin_threshold),
    .bin_close(bin_close),
    .bin_drop(bin_drop),
    .det_ready(det_ready),
    .snap_allow(snap_allow),
    .snap_load(snap_load),
    .snap_used(snap_used),
    .snap_pos(snap_pos),
    .snap_i(snap_i),
    .snap_q(snap_q)
  );

  nlc_cordic #(.LANES(LANES)) u_cordic (
    .clk(clk),
    .rst(rst),
    .start(snap_load),
    .entry_used(snap_used),
    .entry_i(snap_i),
    .entry_q(snap_q),
    .gain_index(gain_index),
    .gain_value(gain_value),
    .coef_valid(coef_valid),
    .coef_lane(coef_lane),
    .coef_re(coef_re),
    .coef_im(coef_im),
    .busy(cordic_busy)
  );

  // West bus
  // Template writes from the register file and coefficients from the CORDIC both leave
  // the west band for every tile, so they share one bus driven from the sources' own
  // registers. A template write that comes in the cycle of a coefficient is held and
  // goes out in the next cycle, which never carries a coefficient (one every 36
  // cycles), while the copied address and data stay put until the next register access.
  logic west_coef;
  logic west_tmpl;
  logic tmpl_held;
  logic [8:0] west_tag;
  logic [31:0] west_data;

  // The held write takes no reset, so that a template write already issued
  // reaches the macros through a clk reset.
  always_ff @(posedge clk) begin
    tmpl_held <= tmpl_write && coef_valid;
  end

  assign west_coef = coef_valid;
  assign west_tmpl = (tmpl_write && !coef_valid) || tmpl_held;
  assign west_tag = coef_valid ? 9'(coef_lane) : tmpl_address;
  assign west_data = coef_valid ? {coef_re, coef_im} : tmpl_data;

  // Sequencer
  logic snap_enable;
  logic step_read;
  logic step_bin;
  logic [9:0] step_index;
  logic sum_bin_valid;
  logic [31:0] sum_bin_data;
  logic entry_freed;
  logic enabled_done;
  logic [1:0] profile_chan;
  logic profile_enabled;

  nlc_seq #(.LANES(LANES), .CREDITS(FIFO_DEPTH + 1)) u_seq (
    .clk(clk),
    .rst(rst),
    .profile_close(profile_close),
    .close_chan(close_chan),
    .close_enable(close_enable),
    .begin_enabled(begin_enabled),
    .drop_enabled(drop_enabled),
    .snap_load(snap_load),
    .snap_allow(snap_allow),
    .snap_enable(snap_enable),
    .coef_valid(west_coef),
    .coef_lane(west_tag[$clog2(LANES)-1:0]),
    .cordic_busy(cordic_busy),
    .step_read(step_read),
    .step_bin(step_bin),
    .step_index(step_index),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_index(read_index),
    .buffer_data(buffer_read_data),
    .bin_valid(sum_bin_valid),
    .bin_data(sum_bin_data),
    .entry_freed(entry_freed),
    .enabled_done(enabled_done),
    .profile_chan(profile_chan),
    .profile_enabled(profile_enabled),
    .busy(busy)
  );

  // Tiles
  // The partial sums run from both ends of the strip toward the centre: tiles 0 -> 1 and
  // 3 -> 2 at 8 lanes, 0 -> 1 and 2 alone at 6. The tiles next to the centre take the steps
  // one cycle later than the outer ones.
  logic [2*WIDTH-1:0] chain_i [TILES];
  logic [2*WIDTH-1:0] chain_q [TILES];
  logic [2*WIDTH-1:0] right_in_i;
  logic [2*WIDTH-1:0] right_in_q;

  nlc_tile #(.LANES(LANES), .TILE(0), .STEP_DELAY(0), .CHAIN_IN(0)) u_tile_0 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .step_read(step_read),
    .step_bin(step_bin),
    .step_index(step_index),
    .snap_load(snap_load),
    .snap_enable(snap_enable),
    .snap_used(snap_used[1:0]),
    .snap_pos(snap_pos[19:0]),
    .coef_valid(west_coef),
    .coef_lane(west_tag[$clog2(LANES)-1:0]),
    .coef_re(west_data[31:16]),
    .coef_im(west_data[15:0]),
    .tmpl_write(west_tmpl),
    .tmpl_address(west_tag),
    .tmpl_data(west_data),
    .chain_in_i('0),
    .chain_in_q('0),
    .chain_out_i(chain_i[0]),
    .chain_out_q(chain_q[0])
  );

  nlc_tile #(.LANES(LANES), .TILE(1), .STEP_DELAY(1)) u_tile_1 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .step_read(step_read),
    .step_bin(step_bin),
    .step_index(step_index),
    .snap_load(snap_load),
    .snap_enable(snap_enable),
    .snap_used(snap_used[3:2]),
    .snap_pos(snap_pos[39:20]),
    .coef_valid(west_coef),
    .coef_lane(west_tag[$clog2(LANES)-1:0]),
    .coef_re(west_data[31:16]),
    .coef_im(west_data[15:0]),
    .tmpl_write(west_tmpl),
    .tmpl_address(west_tag),
    .tmpl_data(west_data),
    .chain_in_i(chain_i[0]),
    .chain_in_q(chain_q[0]),
    .chain_out_i(chain_i[1]),
    .chain_out_q(chain_q[1])
  );

  nlc_tile #(.LANES(LANES), .TILE(2), .STEP_DELAY(1), .CHAIN_IN(TILES == 4)) u_tile_2 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .step_read(step_read),
    .step_bin(step_bin),
    .step_index(step_index),
    .snap_load(snap_load),
    .snap_enable(snap_enable),
    .snap_used(snap_used[5:4]),
    .snap_pos(snap_pos[59:40]),
    .coef_valid(west_coef),
    .coef_lane(west_tag[$clog2(LANES)-1:0]),
    .coef_re(west_data[31:16]),
    .coef_im(west_data[15:0]),
    .tmpl_write(west_tmpl),
    .tmpl_address(west_tag),
    .tmpl_data(west_data),
    .chain_in_i(right_in_i),
    .chain_in_q(right_in_q),
    .chain_out_i(chain_i[2]),
    .chain_out_q(chain_q[2])
  );

  if (TILES == 4) begin : g_tile_3
    nlc_tile #(.LANES(LANES), .TILE(3), .STEP_DELAY(0), .CHAIN_IN(0)) u_tile_3 (
      .clk(clk),
      .rst(rst),
      .test_enable(scan_en),
      .step_read(step_read),
      .step_bin(step_bin),
      .step_index(step_index),
      .snap_load(snap_load),
      .snap_enable(snap_enable),
      .snap_used(snap_used[7:6]),
      .snap_pos(snap_pos[79:60]),
      .coef_valid(west_coef),
      .coef_lane(west_tag[$clog2(LANES)-1:0]),
      .coef_re(west_data[31:16]),
      .coef_im(west_data[15:0]),
      .tmpl_write(west_tmpl),
      .tmpl_address(west_tag),
      .tmpl_data(west_data),
      .chain_in_i('0),
      .chain_in_q('0),
      .chain_out_i(chain_i[TILES-1]),
      .chain_out_q(chain_q[TILES-1])
    );

    assign right_in_i = chain_i[TILES-1];
    assign right_in_q = chain_q[TILES-1];
  end else begin : g_tile_2_alone
    assign right_in_i = '0;
    assign right_in_q = '0;
  end

  // Product-sum and output
  logic result_valid;
  logic [31:0] result_data;

  nlc_sum #(.LANES(LANES)) u_sum (
    .clk(clk),
    .rst(rst),
    .left_i(chain_i[1]),
    .left_q(chain_q[1]),
    .right_i(chain_i[2]),
    .right_q(chain_q[2]),
    .bin_valid(sum_bin_valid),
    .bin_data(sum_bin_data),
    .result_valid(result_valid),
    .result_data(result_data)
  );

  nlc_output #(.DEPTH(FIFO_DEPTH)) u_output (
    .clk(clk),
    .rst(rst),
    .rst_port(rst_port),
    .result_valid(result_valid),
    .result_data(result_data),
    .profile_chan(profile_chan),
    .profile_enabled(profile_enabled),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_chan(out_chan),
    .entry_freed(entry_freed),
    .enabled_done(enabled_done)
  );

endmodule
