// Input stage: skid buffer, framing and the port registers of the buffer macros, which the
// sequencer's reads share. Bins leave the two-entry skid buffer in order when the detector is
// ready and the write may go ahead, that is, when its half holds no unread bin at that address
// and its macro is not being read. ENABLE and the threshold are taken as bin 0 crosses the link,
// so a second framing counter follows the link side of the skid buffer.
module nlc_input (
  input  logic clk,
  input  logic rst,
  input  logic rst_port,

  input  logic in_valid,
  output logic in_ready,
  input  logic [31:0] in_data,
  input  logic in_last,
  input  logic [1:0] in_chan,

  input  logic ctrl_enable,
  input  logic [4*32-1:0] thresholds,

  input  logic det_ready,
  output logic bin_valid,
  output logic [15:0] bin_i,
  output logic [15:0] bin_q,
  output logic [9:0] bin_index,
  output logic [31:0] bin_threshold,
  output logic bin_close,
  output logic bin_drop,

  input  logic read_valid,
  input  logic read_half,
  input  logic [9:0] read_index,
  output logic [3:0] buffer_select,
  output logic [3:0] buffer_write,
  output logic [4*9-1:0] buffer_address,
  output logic [31:0] buffer_write_data,

  output logic profile_close,
  output logic [1:0] close_chan,
  output logic close_enable,
  output logic begin_enabled,
  output logic drop_enabled,
  output logic event_early_last,
  output logic event_missing_last
);

  // Skid buffer
  logic [31:0] entry_data [2];
  logic entry_last [2];
  logic [1:0] entry_chan [2];
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;

  logic push;
  logic pop;
  logic [1:0] count_next;
  logic [31:0] head_data;
  logic head_last;
  logic [1:0] head_chan;

  assign push = in_valid & in_ready;
  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_chan = entry_chan[read_pointer];
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
    end
  end

  // While in_ready is high the entry at the write pointer is free, so it takes the link
  // whether or not in_valid is high. This keeps in_valid, which arrives late, off the
  // enables of the 70 entry registers.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_data[entry] <= '0;
        entry_last[entry] <= 1'b0;
        entry_chan[entry] <= '0;
      end else if (in_ready && write_pointer == 1'(entry)) begin
        entry_data[entry] <= in_data;
        entry_last[entry] <= in_last;
        entry_chan[entry] <= in_chan;
      end
    end
  end

  // Framing on the link side
  logic [9:0] link_count;
  logic link_discarding;
  logic link_enable;
  logic sample_enable;
  logic [31:0] sample_threshold;
  logic link_first;
  logic link_complete;
  logic link_early;

  always_comb begin
    link_first = !link_discarding && link_count == 10'd0;
    link_complete = !link_discarding && link_count == 10'd1023;
    link_early = !link_discarding && in_last && !link_complete;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_count <= '0;
      link_discarding <= 1'b0;
      link_enable <= 1'b0;
    end else if (push) begin
      if (link_discarding) begin
        link_discarding <= !in_last;
      end else if (link_early || link_complete) begin
        link_count <= '0;
        link_discarding <= link_complete && !in_last;
      end else begin
        link_count <= link_count + 10'd1;
      end

      if (link_first) begin
        link_enable <= ctrl_enable;
      end
    end
  end

  // A single-bin profile dropped at bin 0 leaves the sample alone, so the sample always belongs
  // to the next bin 0 that leaves the skid buffer with a profile behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_enable <= 1'b0;
      sample_threshold <= '0;
    end else if (push && link_first && !link_early) begin
      sample_enable <= ctrl_enable;
      sample_threshold <= thresholds[32*in_chan +: 32];
    end
  end

  assign begin_enabled = push && link_first && ctrl_enable;
  assign drop_enabled = push && link_early && (link_first ? ctrl_enable : link_enable);

  // Framing and write wait
  logic [9:0] bin_count;
  logic discarding;
  logic write_half;
  logic profile_enable;
  logic [1:0] profile_chan;
  logic [31:0] profile_threshold;
  logic [1:0] unread;
  logic reader_half;
  logic [9:0] reader_next;

  logic [1:0] target_macro;
  logic macro_read;
  logic bin_unread;
  logic accept;
  logic first;
  logic complete;
  logic early;

  always_comb begin
    target_macro = {write_half, bin_count[9]};
    macro_read = read_valid && {read_half, read_index[9]} == target_macro;
    bin_unread = unread[write_half] && !(reader_half == write_half && bin_count < reader_next);
    pop = count != '0 && (discarding || (det_ready && !macro_read && !bin_unread));
    accept = pop && !discarding;
    first = bin_count == 10'd0;
    complete = bin_count == 10'd1023;
    early = head_last && !complete;
  end

  assign bin_valid = accept;
  assign bin_i = head_data[31:16];
  assign bin_q = head_data[15:0];
  assign bin_index = bin_count;
  assign bin_threshold = first ? sample_threshold : profile_threshold;
  assign bin_close = complete;
  assign bin_drop = early;

  assign profile_close = accept && complete;
  assign close_chan = profile_chan;
  assign close_enable = profile_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_count <= '0;
      discarding <= 1'b0;
      write_half <= 1'b0;
      unread <= '0;
    end else begin
      if (pop && discarding && head_last) begin
        discarding <= 1'b0;
      end

      if (accept) begin
        if (early || complete) begin
          bin_count <= '0;
        end else begin
          bin_count <= bin_count + 10'd1;
        end

        if (complete) begin
          write_half <= ~write_half;
          discarding <= !head_last;
        end
      end

      for (int half = 0; half < 2; half++) begin
        if (accept && complete && write_half == 1'(half)) begin
          unread[half] <= 1'b1;
        end else if (read_valid && read_index == 10'd1023 && read_half == 1'(half)) begin
          unread[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      profile_enable <= 1'b0;
      profile_chan <= '0;
    end else if (accept && first) begin
      profile_enable <= sample_enable;
      profile_chan <= head_chan;
    end
  end

  // The profile's threshold is read only after its first bin (bin_threshold takes the
  // sample at bin 0), so it may follow the sample for as long as the count stands at 0:
  // the last load is the edge that accepts bin 0. Its 32 registers sit beside the register
  // file at the west end, and the accept condition had 0.98 ns too little to reach them
  // there (run full-10), where the count alone is early.
  always_ff @(posedge clk) begin
    if (rst) begin
      profile_threshold <= '0;
    end else if (first) begin
      profile_threshold <= sample_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_half <= 1'b0;
      reader_next <= '0;
    end else if (read_valid) begin
      reader_half <= read_half;
      reader_next <= read_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_early_last <= 1'b0;
      event_missing_last <= 1'b0;
    end else begin
      event_early_last <= accept && early;
      event_missing_last <= accept && complete && !head_last;
    end
  end

  // Buffer macro ports
  logic [8:0] macro_address [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic read_here;
    logic write_here;

    assign read_here = read_valid && {read_half, read_index[9]} == 2'(macro);
    assign write_here = accept && target_macro == 2'(macro);

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_select[macro] <= 1'b0;
        buffer_write[macro] <= 1'b0;
        macro_address[macro] <= '0;
      end else begin
        buffer_select[macro] <= read_here | write_here;
        buffer_write[macro] <= write_here;
        if (read_here) begin
          macro_address[macro] <= read_index[8:0];
        end else if (write_here) begin
          macro_address[macro] <= bin_count[8:0];
        end
      end
    end

    assign buffer_address[9*macro +: 9] = macro_address[macro];
  end

  // One write bus serves all four macros: a cycle accepts at most one bin, and only the
  // macro whose write strobe is set takes the data. Its wires run once along the strip,
  // where a bus for each half crossed the stretch between the halves twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_data <= '0;
    end else if (accept) begin
      buffer_write_data <= head_data;
    end
  end

endmodule
