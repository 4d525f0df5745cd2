// Target detector. Each bin's squared magnitude is formed in two stages and
// the bin one behind it is tested against both neighbours and the profile's
// threshold. A candidate enters the sorted list in one cycle, where every
// entry compares its key {magnitude, 1023 - k} with the candidate's and then
// keeps its value, takes the candidate or takes the entry above. After the
// last bin we test bins 1023 and 0 against each other, then copy the list to
// the snapshot and clear it.
module nlc_detect #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                bin_valid,
  input  logic [15:0]         bin_i,
  input  logic [15:0]         bin_q,
  input  logic [9:0]          bin_index,
  input  logic [31:0]         bin_threshold,
  input  logic                bin_close,
  input  logic                bin_drop,
  output logic                det_ready,
  input  logic                snap_allow,
  output logic                snap_load,
  output logic [LANES-1:0]    snap_used,
  output logic [LANES*10-1:0] snap_pos,
  output logic [LANES*16-1:0] snap_i,
  output logic [LANES*16-1:0] snap_q
);

  // Square rows
  // A signed square is folded into nine rows: the diagonal, the cross terms
  // packed two to a row where they do not overlap, and the cross terms with
  // the sign bit, which are negative and enter inverted. With the constant
  // row the rows add up to the magnitude plus 2^32. They are 33 bits wide so
  // that this holds exactly modulo 2^33, which the threshold test relies on.
  localparam int ROWS = 19;
  localparam int WIDTH = 33;

  typedef logic [ROWS-1:0][WIDTH-1:0] row_set_t;

  function automatic logic [9*WIDTH-1:0] square_rows(input logic [15:0] value);
    logic [9*WIDTH-1:0] rows;
    rows = '0;
    for (int i = 0; i < 15; i++) begin
      rows[8*WIDTH+2*i] = value[i];
      rows[i+16] = !(value[15] && value[i]);
      for (int j = i + 1; j < 15; j++) begin
        rows[((i < 8) ? i : i - 7)*WIDTH+i+j+1] = value[i] && value[j];
      end
    end
    rows[8*WIDTH+30] = value[15];
    return rows;
  endfunction

  function automatic row_set_t compress(input row_set_t rows, input int count);
    logic [ROWS*WIDTH-1:0] flat;
    logic [ROWS*WIDTH-1:0] result;
    logic [WIDTH-1:0]      a;
    logic [WIDTH-1:0]      b;
    logic [WIDTH-1:0]      c;
    int                    groups;
    flat = rows;
    result = '0;
    groups = count / 3;
    for (int g = 0; g < groups; g++) begin
      a = flat[3*g*WIDTH +: WIDTH];
      b = flat[(3*g+1)*WIDTH +: WIDTH];
      c = flat[(3*g+2)*WIDTH +: WIDTH];
      result[2*g*WIDTH +: WIDTH] = a ^ b ^ c;
      result[(2*g+1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (int r = 3 * groups; r < count; r++) begin
      result[(r-groups)*WIDTH +: WIDTH] = flat[r*WIDTH +: WIDTH];
    end
    return result;
  endfunction

  // Carry-save reduction, 19 rows to 2 in six levels
  row_set_t square_sum;

  always_comb begin
    square_sum = {33'h0_0002_0000, square_rows(bin_q), square_rows(bin_i)};
    square_sum = compress(square_sum, 19);
    square_sum = compress(square_sum, 13);
    square_sum = compress(square_sum, 9);
    square_sum = compress(square_sum, 6);
    square_sum = compress(square_sum, 4);
    square_sum = compress(square_sum, 3);
  end

  // Magnitude stage 1
  logic             s1_valid;
  logic             s1_close;
  logic             s1_drop;
  logic [9:0]       s1_index;
  logic [15:0]      s1_i;
  logic [15:0]      s1_q;
  logic [31:0]      s1_threshold;
  logic [1:0][32:0] s1_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_close <= bin_close;
    s1_drop <= bin_drop;
    s1_index <= bin_index;
    s1_i <= bin_i;
    s1_q <= bin_q;
    s1_threshold <= bin_threshold;
    s1_rows <= square_sum[1:0];
  end

  // Magnitude stage 2 and threshold
  // Adding the inverted threshold to the rows gives magnitude - threshold - 1
  // modulo 2^33, whose bit 32 is the sign. Only the carry into bit 32 is
  // needed, which is a compare, so the test runs beside the magnitude adder.
  logic        s2_valid;
  logic        s2_close;
  logic        s2_drop;
  logic [9:0]  s2_index;
  logic [15:0] s2_i;
  logic [15:0] s2_q;
  logic [31:0] s2_magnitude;
  logic        s2_above;
  logic [32:0] excess_sum;
  logic [32:0] excess_carry;
  logic        excess_sign;

  assign excess_sum = s1_rows[0] ^ s1_rows[1] ^ {1'b0, ~s1_threshold};
  assign excess_carry = {(s1_rows[0][31:0] & s1_rows[1][31:0]) | (s1_rows[0][31:0] & ~s1_threshold) | (s1_rows[1][31:0] & ~s1_threshold), 1'b0};
  assign excess_sign = excess_sum[32] ^ excess_carry[32] ^ (excess_sum[31:0] > ~excess_carry[31:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_close <= s1_close;
    s2_drop <= s1_drop;
    s2_index <= s1_index;
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_magnitude <= s1_rows[0][31:0] + s1_rows[1][31:0];
    s2_above <= !excess_sign;
  end

  // Neighbour window
  // The window holds the two bins before the one in stage 2. It only moves
  // with a valid bin, so gaps in the input keep the neighbours together.
  logic [31:0] current_magnitude;
  logic        current_above;
  logic [9:0]  current_index;
  logic [15:0] current_i;
  logic [15:0] current_q;
  logic [31:0] previous_magnitude;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      previous_magnitude <= current_magnitude;
      current_magnitude <= s2_magnitude;
      current_above <= s2_above;
      current_index <= s2_index;
      current_i <= s2_i;
      current_q <= s2_q;
    end
  end

  // Profile tail
  // tail[0] tests bin 1023 against bin 0, tail[1] forms the candidate of
  // bin 0 and tail[2] inserts it. The complete list then waits in list_done
  // until the snapshot copy. The copy and the list clear are decided a cycle
  // ahead into registers of their own, because the copy enables every
  // snapshot flop and the clear sits in front of the insertion compare.
  // Deciding early is safe as snap_allow stays high until our snap_load.
  logic [2:0] tail;
  logic       list_done;
  logic       list_closed;
  logic       copy_now;
  logic       clear_now;
  logic [2:0] tail_next;
  logic       done_next;
  logic       copy_next;

  assign list_closed = (|tail) || list_done;
  assign tail_next = {tail[1:0], s2_valid && s2_close};
  assign done_next = tail[2] || (list_done && !copy_now);
  assign copy_next = done_next && snap_allow;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 3'b000;
      list_done <= 1'b0;
      copy_now <= 1'b0;
      clear_now <= 1'b0;
    end else begin
      tail <= tail_next;
      list_done <= done_next;
      copy_now <= copy_next;
      clear_now <= copy_next || (s1_valid && s1_drop && !((|tail_next) || done_next));
    end
  end

  // Peak test
  logic [31:0] first_magnitude;
  logic [15:0] first_i;
  logic [15:0] first_q;
  logic        first_peak;
  logic        first_hit;
  logic [31:0] next_magnitude;
  logic        rises;
  logic        holds;
  logic        inner_test;
  logic        second_bin;

  assign next_magnitude = tail[0] ? first_magnitude : s2_magnitude;
  assign rises = current_magnitude > previous_magnitude;
  assign holds = current_magnitude >= next_magnitude;
  assign inner_test = s2_valid && !s2_drop && (s2_index[9:1] != 9'd0);
  assign second_bin = s2_valid && (s2_index == 10'd1);

  // Bin 0 kept for the tail
  // Bin 0 is captured as it leaves the window, not as it enters, so the
  // next profile's bin 0 can follow a closing bin without overwriting it.
  always_ff @(posedge clk) begin
    if (second_bin) begin
      first_magnitude <= current_magnitude;
      first_i <= current_i;
      first_q <= current_q;
      first_peak <= current_above && holds;
    end
  end

  always_ff @(posedge clk) begin
    if (tail[0]) begin
      first_hit <= first_peak && !holds;
    end
  end

  // Candidate register
  logic        candidate_valid;
  logic [31:0] candidate_magnitude;
  logic [9:0]  candidate_position;
  logic [15:0] candidate_i;
  logic [15:0] candidate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else if (tail[1]) begin
      candidate_valid <= first_hit;
    end else begin
      candidate_valid <= (inner_test || tail[0]) && current_above && rises && holds;
    end
  end

  always_ff @(posedge clk) begin
    if (tail[1]) begin
      candidate_magnitude <= first_magnitude;
      candidate_position <= 10'd0;
      candidate_i <= first_i;
      candidate_q <= first_q;
    end else begin
      candidate_magnitude <= current_magnitude;
      candidate_position <= current_index;
      candidate_i <= current_i;
      candidate_q <= current_q;
    end
  end

  // Drop
  // A dropped profile clears the list only while the list is its own, and
  // its last candidate is discarded. During the previous profile's tail the
  // candidate still belongs to that profile and is inserted as usual.
  logic drop_now;
  logic insert_now;

  assign drop_now = s2_valid && s2_drop;
  assign insert_now = candidate_valid && !(drop_now && !(|tail));

  // Sorted list
  // Keys are unique within a profile and unused entries sit at the bottom,
  // so outranks is a thermometer code. The first entry that the candidate
  // outranks takes it, and every entry below takes its upper neighbour.
  logic [LANES-1:0]       entry_used;
  logic [LANES-1:0][31:0] entry_magnitude;
  logic [LANES-1:0][9:0]  entry_position;
  logic [LANES-1:0][15:0] entry_i;
  logic [LANES-1:0][15:0] entry_q;
  logic [LANES-1:0]       used_kept;
  logic [LANES-1:0]       outranks;
  logic [LANES-1:0]       outranks_above;
  logic [LANES-1:0]       take_candidate;
  logic [LANES-1:0]       take_upper;
  logic [LANES-1:0]       upper_used;
  logic [LANES-1:0][31:0] upper_magnitude;
  logic [LANES-1:0][9:0]  upper_position;
  logic [LANES-1:0][15:0] upper_i;
  logic [LANES-1:0][15:0] upper_q;

  assign used_kept = entry_used & ~{LANES{clear_now}};
  assign outranks_above = {outranks[LANES-2:0], 1'b0};
  assign take_candidate = {LANES{insert_now}} & outranks & ~outranks_above;
  assign take_upper = {LANES{insert_now}} & outranks_above;

  // Entry 0 never takes its upper neighbour, so its slot carries the candidate
  assign upper_used = {used_kept[LANES-2:0], 1'b1};
  assign upper_magnitude = {entry_magnitude[LANES-2:0], candidate_magnitude};
  assign upper_position = {entry_position[LANES-2:0], candidate_position};
  assign upper_i = {entry_i[LANES-2:0], candidate_i};
  assign upper_q = {entry_q[LANES-2:0], candidate_q};

  for (genvar j = 0; j < LANES; j++) begin : g_entry
    assign outranks[j] = !used_kept[j] || ({candidate_magnitude, ~candidate_position} > {entry_magnitude[j], ~entry_position[j]});

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_used[j] <= 1'b0;
      end else if (take_candidate[j]) begin
        entry_used[j] <= 1'b1;
      end else if (take_upper[j]) begin
        entry_used[j] <= upper_used[j];
      end else begin
        entry_used[j] <= used_kept[j];
      end
    end

    always_ff @(posedge clk) begin
      if (take_candidate[j]) begin
        entry_magnitude[j] <= candidate_magnitude;
        entry_position[j] <= candidate_position;
        entry_i[j] <= candidate_i;
        entry_q[j] <= candidate_q;
      end else if (take_upper[j]) begin
        entry_magnitude[j] <= upper_magnitude[j];
        entry_position[j] <= upper_position[j];
        entry_i[j] <= upper_i[j];
        entry_q[j] <= upper_q[j];
      end
    end
  end

  // Snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_load <= 1'b0;
      snap_used <= '0;
    end else begin
      snap_load <= copy_now;
      if (copy_now) begin
        snap_used <= entry_used;
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_snap
    always_ff @(posedge clk) begin
      if (copy_now) begin
        snap_pos[j*10 +: 10] <= entry_position[j];
        snap_i[j*16 +: 16] <= entry_i[j];
        snap_q[j*16 +: 16] <= entry_q[j];
      end
    end
  end

  // Input hold
  // A closing profile whose copy cannot go ahead holds back the next
  // profile from the cycle after its last bin, because new candidates could
  // not enter a list that still waits.
  logic closing;

  assign closing = (bin_valid && bin_close) || (s1_valid && s1_close) || (s2_valid && s2_close) || list_closed;

  always_ff @(posedge clk) begin
    if (rst) begin
      det_ready <= 1'b1;
    end else begin
      det_ready <= !(closing && !snap_allow);
    end
  end

endmodule
