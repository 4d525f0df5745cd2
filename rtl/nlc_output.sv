// Output FIFO and the Doppler link registers.
// Results are written in bin order, so the write side counts bins to mark the first and last
// bin and takes the profile's channel at bin 0. The link registers load from the FIFO head, or
// straight from the write side when the FIFO is empty.
module nlc_output #(
  parameter int DEPTH = 10
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_port,

  input  logic result_valid,
  input  logic [31:0] result_data,
  input  logic [1:0] profile_chan,
  input  logic profile_enabled,

  output logic out_valid,
  input  logic out_ready,
  output logic [31:0] out_data,
  output logic out_first,
  output logic out_last,
  output logic [1:0] out_chan,

  output logic entry_freed,
  output logic enabled_done
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int ENTRY = 37;

  // Write side
  logic [9:0] write_count;
  logic [1:0] write_chan;
  logic write_enabled;
  logic first;
  logic last;
  logic [ENTRY-1:0] incoming;

  always_comb begin
    first = write_count == 10'd0;
    last = write_count == 10'd1023;
    incoming = {first ? profile_enabled : write_enabled,
                first ? profile_chan : write_chan,
                last, first, result_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      write_chan <= '0;
      write_enabled <= 1'b0;
    end else if (result_valid) begin
      write_count <= write_count + 10'd1;
      if (first) begin
        write_chan <= profile_chan;
        write_enabled <= profile_enabled;
      end
    end
  end

  // FIFO
  logic [ENTRY-1:0] storage [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0] stored;
  logic take;
  logic from_storage;
  logic bypass;
  logic store;

  always_comb begin
    take = !out_valid || out_ready;
    from_storage = take && stored != '0;
    bypass = take && stored == '0 && result_valid;
    store = result_valid && !bypass;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_storage) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + (POINTER+1)'(store) - (POINTER+1)'(from_storage);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        storage[entry] <= '0;
      end else if (store && write_pointer == POINTER'(entry)) begin
        storage[entry] <= incoming;
      end
    end
  end

  // Link registers
  logic out_enabled;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= from_storage || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_chan <= '0;
      out_enabled <= 1'b0;
    end else if (from_storage) begin
      {out_enabled, out_chan, out_last, out_first, out_data} <= storage[read_pointer];
    end else if (bypass) begin
      {out_enabled, out_chan, out_last, out_first, out_data} <= incoming;
    end
  end

  assign entry_freed = out_valid && out_ready;
  assign enabled_done = entry_freed && out_last && out_enabled;

endmodule
