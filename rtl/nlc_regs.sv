// Register port and register file. The rclk side takes a four-phase request,
// holds its address and data, and raises a request level that we synchronize
// into clk. The clk side copies the held bus, carries the access out once,
// keeps the read data in a hold register and raises an acknowledge level that
// goes back the same way, after which the rclk side captures the read data and
// acknowledges the requester.
module nlc_regs #(
  parameter int LANES = 8
) (
  input  logic rclk,
  input  logic rrst,
  input  logic rrst_port,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic clk,
  input  logic rst,
  output logic ctrl_enable,
  output logic [4*32-1:0] thresholds,
  input  logic [4:0] gain_index,
  output logic [15:0] gain_value,
  output logic tmpl_write,
  output logic [8:0] tmpl_address,
  output logic [31:0] tmpl_data,
  input  logic busy,
  input  logic event_early_last,
  input  logic event_missing_last
);

  localparam logic [31:0] ID_VALUE = 32'h4E4C_4301;
  localparam logic [7:0] LANE_COUNT = 8'(LANES);

  // Level crossings
  logic request_level;
  logic request_synced;
  logic ack_level;
  logic ack_synced;

  nlc_sync u_sync_request (
    .clk(clk),
    .d(request_level),
    .q(request_synced)
  );

  nlc_sync u_sync_ack (
    .clk(rclk),
    .d(ack_level),
    .q(ack_synced)
  );

  // rclk side
  logic [1:0] quiet_count;
  logic port_start;
  logic port_finish;
  logic held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic [31:0] read_hold;

  // A clk reset can drop the acknowledge and raise it again for a request that
  // we have already finished, up to five clk cycles after our request level
  // fell. A new request therefore waits four rclk edges after the fall, so that
  // a stale acknowledge is gone before we look for the next one.
  assign port_start = reg_req & ~reg_ack & ~request_level & ~ack_synced & (quiet_count == 2'd3);
  assign port_finish = request_level & ack_synced;

  always_ff @(posedge rclk) begin
    if (rrst) begin
      request_level <= 1'b0;
    end else if (port_start) begin
      request_level <= 1'b1;
    end else if (port_finish) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst || request_level) begin
      quiet_count <= 2'd0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // The held bus takes no reset, because clk may still be copying it when
  // rrst drops the request.
  always_ff @(posedge rclk) begin
    if (port_start) begin
      held_write <= reg_we;
      held_address <= reg_addr;
      held_data <= reg_wdata;
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst) begin
      reg_rdata <= '0;
    end else if (port_finish) begin
      reg_rdata <= read_hold;
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst_port) begin
      reg_ack <= 1'b0;
    end else if (port_finish) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // clk side handshake
  logic access_pending;
  logic access_served;
  logic access_copy;
  logic access_do;
  logic copy_write;
  logic [15:0] copy_address;
  logic [31:0] copy_data;

  assign access_copy = request_synced & ~access_served & ~access_pending & ~ack_level;
  assign access_do = access_pending & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= access_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else if (!request_synced) begin
      ack_level <= 1'b0;
    end else if (access_do || access_served) begin
      ack_level <= 1'b1;
    end
  end

  // access_served marks the request that is still high as carried out. It
  // survives rst, so after a clk reset we raise the acknowledge again without
  // a second access, and the hold register keeps the data that may be on its
  // way into reg_rdata. It clears whenever the request is low.
  always_ff @(posedge clk) begin
    if (!request_synced) begin
      access_served <= 1'b0;
    end else if (access_do) begin
      access_served <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_copy) begin
      copy_write <= held_write;
      copy_address <= held_address;
      copy_data <= held_data;
    end
  end

  // Address decode
  logic select_id;
  logic select_ctrl;
  logic select_status;
  logic select_config;
  logic select_threshold;
  logic select_gain;
  logic select_template;

  assign select_id = copy_address == 16'h0000;
  assign select_ctrl = copy_address == 16'h0001;
  assign select_status = copy_address == 16'h0002;
  assign select_config = copy_address == 16'h0003;
  assign select_threshold = copy_address[15:2] == 14'h0004;
  assign select_gain = copy_address[15:5] == 11'h002;
  assign select_template = copy_address[15:9] == 7'h01;

  // Write strobes
  logic write_access;
  logic table_writable;
  logic table_write;
  logic write_dropped;
  logic status_clear;

  assign write_access = access_do & copy_write;
  assign table_writable = ~ctrl_enable & ~busy;
  assign table_write = write_access & table_writable;
  assign write_dropped = write_access & ~table_writable & (select_gain | select_template);
  assign status_clear = write_access & select_status;

  // CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
    end else if (write_access && select_ctrl) begin
      ctrl_enable <= copy_data[0];
    end
  end

  // STATUS sticky bits, a set wins over a clear in the same cycle
  logic status_early_last;
  logic status_missing_last;
  logic status_write_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_early_last <= 1'b0;
      status_missing_last <= 1'b0;
      status_write_dropped <= 1'b0;
    end else begin
      status_early_last <= event_early_last | (status_early_last & ~(status_clear & copy_data[0]));
      status_missing_last <= event_missing_last | (status_missing_last & ~(status_clear & copy_data[1]));
      status_write_dropped <= write_dropped | (status_write_dropped & ~(status_clear & copy_data[2]));
    end
  end

  // THRESH0-3
  logic [31:0] threshold [4];

  for (genvar j = 0; j < 4; j++) begin : g_threshold
    always_ff @(posedge clk) begin
      if (rst) begin
        threshold[j] <= '0;
      end else if (write_access && select_threshold && copy_address[1:0] == 2'(j)) begin
        threshold[j] <= copy_data;
      end
    end

    assign thresholds[j*32 +: 32] = threshold[j];
  end

  // GAIN0-31
  logic [15:0] gain [32];

  for (genvar k = 0; k < 32; k++) begin : g_gain
    always_ff @(posedge clk) begin
      if (rst) begin
        gain[k] <= '0;
      end else if (table_write && select_gain && copy_address[4:0] == 5'(k)) begin
        gain[k] <= copy_data[15:0];
      end
    end
  end

  assign gain_value = gain[gain_index];

  // TEMPLATE writes leave as a registered pulse with the copied bus. The pulse
  // takes no reset: access_do is already low under rst, and a write that the
  // clk side has counted as carried out goes on to the macros through a reset.
  always_ff @(posedge clk) begin
    tmpl_write <= table_write & select_template;
  end

  assign tmpl_address = copy_address[8:0];
  assign tmpl_data = copy_data;

  // Read data
  logic [1:0] threshold_select;
  logic [4:0] gain_select;
  logic [31:0] read_value;

  assign threshold_select = copy_address[1:0];
  assign gain_select = copy_address[4:0];

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_ctrl) begin
      read_value = {31'd0, ctrl_enable};
    end
    if (select_status) begin
      read_value = {23'd0, busy, 5'd0, status_write_dropped, status_missing_last, status_early_last};
    end
    if (select_config) begin
      read_value = {24'd0, LANE_COUNT};
    end
    if (select_threshold) begin
      read_value = threshold[threshold_select];
    end
    if (select_gain) begin
      read_value = {16'd0, gain[gain_select]};
    end
  end

  // The hold register takes no reset, so a read acknowledged across a clk
  // reset returns the value read before it.
  always_ff @(posedge clk) begin
    if (access_do) begin
      read_hold <= read_value;
    end
  end

endmodule
