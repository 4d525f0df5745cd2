// Shared CORDIC for the target coefficients. Each snapshot entry takes 36
// cycles: one to load the target bin, 16 vectoring iterations for its
// magnitude and phase, one to triple the phase and form the gain index, one
// to load the gain, 16 rotation iterations and one to saturate and deliver.
// Both passes share one iteration datapath, run once per cycle.
module nlc_cordic #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic [LANES-1:0]         entry_used,
  input  logic [LANES*16-1:0]      entry_i,
  input  logic [LANES*16-1:0]      entry_q,
  output logic [4:0]               gain_index,
  input  logic [15:0]              gain_value,
  output logic                     coef_valid,
  output logic [$clog2(LANES)-1:0] coef_lane,
  output logic [15:0]              coef_re,
  output logic [15:0]              coef_im,
  output logic                     busy
);

  localparam int LANE_BITS = $clog2(LANES);

  // Binary angles of atan(2^-i)
  function automatic logic [15:0] angle(input logic [3:0] index);
    case (index)
      4'd0: return 16'd8192;
      4'd1: return 16'd4836;
      4'd2: return 16'd2555;
      4'd3: return 16'd1297;
      4'd4: return 16'd651;
      4'd5: return 16'd326;
      4'd6: return 16'd163;
      4'd7: return 16'd81;
      4'd8: return 16'd41;
      4'd9: return 16'd20;
      4'd10: return 16'd10;
      4'd11: return 16'd5;
      4'd12: return 16'd3;
      4'd13: return 16'd1;
      4'd14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  typedef enum logic [2:0] {
    LOAD,
    VECTOR,
    INDEX,
    GAIN,
    ROTATE,
    DELIVER
  } step_t;

  step_t                step;
  logic                 running;
  logic [LANE_BITS-1:0] lane;
  logic [3:0]           iteration;
  logic signed [18:0]   x;
  logic signed [18:0]   y;
  logic [15:0]          z;
  logic                 negate_pending;

  // Entry select
  logic [LANE_BITS-1:0] load_lane;
  logic signed [15:0]   target_i;
  logic signed [15:0]   target_q;
  logic                 target_used;

  assign load_lane = start ? '0 : lane;
  assign target_i = entry_i[load_lane*16 +: 16];
  assign target_q = entry_q[load_lane*16 +: 16];
  assign target_used = entry_used[lane];

  // Iteration datapath
  // positive selects x + (y >> i), y - (x >> i), z + A[i]. It is a register
  // loaded with the sign that the previous cycle produced, so the sign bit
  // does not fan out to both adders at the start of the cycle.
  // The rotation's pre-rotation needs -g. We load the ones' complement and
  // let the first rotation iteration add the missing one through the adder
  // carries, so no negation sits behind the gain table read. Since y is 0
  // in that iteration, x only needs the carry and y adds or subtracts x + 1.
  logic               positive;
  logic               subtract_x;
  logic               subtract_y;
  logic signed [18:0] shifted_x;
  logic signed [18:0] shifted_y;
  logic signed [18:0] x_next;
  logic signed [18:0] y_next;
  logic [15:0]        z_next;

  assign subtract_x = !positive && !negate_pending;
  assign subtract_y = positive;
  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;
  assign x_next = x + (shifted_y ^ {19{subtract_x}}) + 19'(subtract_x || negate_pending);
  assign y_next = y + (shifted_x ^ {19{subtract_y}}) + 19'(subtract_y ^ negate_pending);
  assign z_next = positive ? z + angle(iteration) : z - angle(iteration);

  // Gain index
  // Twice the octave of m plus the bit below its leading one, less 2. Since
  // m stays below 2^17 the index never exceeds 31 and needs no limit.
  function automatic logic [4:0] octave_index(input logic [16:0] value);
    logic [4:0] index;
    index = '0;
    for (int p = 1; p < 17; p++) begin
      if (value[p]) begin
        index = 5'(2 * p - 2) + 5'(value[p-1]);
      end
    end
    return index;
  endfunction

  // Rotation pre-rotation
  logic        left_half;
  logic [18:0] gain_loaded;

  assign left_half = z[15] ^ z[14];
  assign gain_loaded = target_used ? (19'($signed(gain_value)) ^ {19{left_half}}) : 19'd0;

  // Saturation
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= LOAD;
      lane <= '0;
      iteration <= '0;
      negate_pending <= 1'b0;
      gain_index <= '0;
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= 1'b0;
      if (start) begin
        running <= 1'b1;
        step <= VECTOR;
        lane <= '0;
        iteration <= '0;
      end else if (running) begin
        case (step)
          LOAD: begin
            step <= VECTOR;
          end
          VECTOR: begin
            iteration <= iteration + 4'd1;
            if (iteration == 4'd15) begin
              step <= INDEX;
            end
          end
          INDEX: begin
            gain_index <= octave_index(x[16:0]);
            step <= GAIN;
          end
          GAIN: begin
            negate_pending <= target_used && left_half;
            step <= ROTATE;
          end
          ROTATE: begin
            negate_pending <= 1'b0;
            iteration <= iteration + 4'd1;
            if (iteration == 4'd15) begin
              step <= DELIVER;
            end
          end
          default: begin
            coef_valid <= 1'b1;
            step <= LOAD;
            if (lane == LANE_BITS'(LANES - 1)) begin
              running <= 1'b0;
              lane <= '0;
            end else begin
              lane <= lane + 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Vectoring pre-rotation
  logic signed [18:0] x_start;
  logic signed [18:0] y_start;

  assign x_start = (target_i < 0) ? -19'(target_i) : 19'(target_i);
  assign y_start = (target_i < 0) ? -19'(target_q) : 19'(target_q);

  // Datapath registers
  always_ff @(posedge clk) begin
    if (start || (running && step == LOAD)) begin
      x <= x_start;
      y <= y_start;
      z <= (target_i < 0) ? 16'h8000 : 16'h0000;
      positive <= !y_start[18];
    end else if (running && step == VECTOR) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      positive <= !y_next[18];
    end else if (running && step == ROTATE) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
      positive <= z_next[15];
    end else if (running && step == INDEX) begin
      z <= z + {z[14:0], 1'b0};
    end else if (running && step == GAIN) begin
      x <= gain_loaded;
      y <= '0;
      z <= {z[15] ^ left_half, z[14:0]};
      positive <= z[14];
    end
  end

  // Coefficient
  always_ff @(posedge clk) begin
    if (running && step == DELIVER) begin
      coef_lane <= lane;
      coef_re <= saturate(x);
      coef_im <= saturate(y);
    end
  end

  assign busy = start || running || coef_valid;

endmodule
