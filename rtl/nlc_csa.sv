// Carry-save adder row of the kit's full- and half-adder cells
// Three rows in, a sum row and a carry row out, as a ^ b ^ c and the majority one bit up;
// the carry out of the top bit is dropped, so the rows sum modulo 2^WIDTH. The LIVE masks
// mark the bits of each input that can be non-zero. A bit with three live inputs takes a
// full adder, one with two a half adder, and one with fewer is a wire or zero, so no cell
// ever has a constant input. The top bit needs no carry and is left to synthesis.
module nlc_csa #(
  parameter int WIDTH = 28,
  parameter logic [WIDTH-1:0] LIVE_A = '1,
  parameter logic [WIDTH-1:0] LIVE_B = '1,
  parameter logic [WIDTH-1:0] LIVE_C = '1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH:0] carries;

  assign carries[0] = 1'b0;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (i == WIDTH - 1) begin : g_top
      assign sum[i] = (LIVE_A[i] & a[i]) ^ (LIVE_B[i] & b[i]) ^ (LIVE_C[i] & c[i]);
      assign carries[i+1] = 1'b0;
    end else if (LIVE_A[i] && LIVE_B[i] && LIVE_C[i]) begin : g_full
      sky130_fd_sc_hd__fa_1 u_cell (
        .A(a[i]),
        .B(b[i]),
        .CIN(c[i]),
        .SUM(sum[i]),
        .COUT(carries[i+1])
      );
    end else if (LIVE_A[i] && LIVE_B[i]) begin : g_half_ab
      sky130_fd_sc_hd__ha_1 u_cell (
        .A(a[i]),
        .B(b[i]),
        .SUM(sum[i]),
        .COUT(carries[i+1])
      );
    end else if (LIVE_A[i] && LIVE_C[i]) begin : g_half_ac
      sky130_fd_sc_hd__ha_1 u_cell (
        .A(a[i]),
        .B(c[i]),
        .SUM(sum[i]),
        .COUT(carries[i+1])
      );
    end else if (LIVE_B[i] && LIVE_C[i]) begin : g_half_bc
      sky130_fd_sc_hd__ha_1 u_cell (
        .A(b[i]),
        .B(c[i]),
        .SUM(sum[i]),
        .COUT(carries[i+1])
      );
    end else begin : g_wire
      assign sum[i] = (LIVE_A[i] & a[i]) | (LIVE_B[i] & b[i]) | (LIVE_C[i] & c[i]);
      assign carries[i+1] = 1'b0;
    end
  end

  assign carry = carries[WIDTH-1:0];

endmodule
