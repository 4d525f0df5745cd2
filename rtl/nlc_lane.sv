// Ghost lane: target registers, template word buffer and the Booth rows of the complex product.
// The lane reads one template word in every second step, one slot ahead of use, and keeps the
// current word, the high half of the previous one and the low half of the first one, so that it
// can serve bins 0 and 1,023 from the same word at an odd first offset. The selected template
// value is multiplied by the coefficient in the tile's compressor, as eight Booth rows per
// component, and a lane that is not active holds a zero coefficient.
module nlc_lane #(
  parameter int LANES = 8,
  parameter int INDEX = 0,
  parameter int SLOT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  input  logic snap_load,
  input  logic snap_used,
  input  logic snap_enable,
  input  logic [9:0] snap_pos,
  input  logic coef_valid,
  input  logic [$clog2(LANES)-1:0] coef_lane,
  input  logic [15:0] coef_re,
  input  logic [15:0] coef_im,

  input  logic address_slot,
  input  logic address_start,
  input  logic [9:0] address_index,
  output logic read_request,
  output logic [8:0] read_address,

  input  logic capture,
  input  logic [31:0] template_word,
  input  logic parity_load,
  input  logic select_bin,
  input  logic select_first,
  input  logic select_last,
  input  logic select_odd,

  input  logic product_load,
  output logic [8*(25+$clog2(LANES))-1:0] rows_i,
  output logic [8*(25+$clog2(LANES))-1:0] rows_q
);

  localparam int WIDTH = 25 + $clog2(LANES);

  logic [9:0] shadow_offset;
  logic shadow_flag;
  logic [15:0] shadow_re;
  logic [15:0] shadow_im;

  logic [8:0] address_base;
  logic address_flag;
  logic parity;

  logic product_flag;
  logic [15:0] active_re;
  logic [15:0] active_im;
  logic [16:0] negated_re;
  logic [16:0] negated_im;

  logic gated_clk;
  logic [31:0] current_word;
  logic [15:0] previous_high;
  logic [15:0] first_low;
  logic [15:0] selected;

  // Shadow set
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_offset <= '0;
      shadow_flag <= 1'b0;
    end else if (snap_load) begin
      shadow_offset <= 10'd0 - snap_pos;
      shadow_flag <= snap_used & snap_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_re <= '0;
      shadow_im <= '0;
    end else if (coef_valid && coef_lane == ($clog2(LANES))'(INDEX)) begin
      shadow_re <= coef_re;
      shadow_im <= coef_im;
    end
  end

  // Active set, taken from the shadow set as bin 0 passes each stage
  always_ff @(posedge clk) begin
    if (rst) begin
      address_base <= '0;
      address_flag <= 1'b0;
    end else if (address_start) begin
      address_base <= shadow_offset[9:1] + 9'd1;
      address_flag <= shadow_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else if (parity_load) begin
      parity <= shadow_offset[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_flag <= 1'b0;
      active_re <= '0;
      active_im <= '0;
      negated_re <= '0;
      negated_im <= '0;
    end else if (product_load) begin
      // A lane that is not active holds a zero coefficient, so its multiples are zero.
      product_flag <= shadow_flag;
      active_re <= shadow_flag ? shadow_re : '0;
      active_im <= shadow_flag ? shadow_im : '0;
      negated_re <= shadow_flag ? 17'd0 - {shadow_re[15], shadow_re} : '0;
      negated_im <= shadow_flag ? 17'd0 - {shadow_im[15], shadow_im} : '0;
    end
  end

  // Read address
  // Step k reads word (first word + k/2 + 1), and the active base already holds the first word
  // plus one. Steps 1,022 and 1,023 read the next profile's first word, and step 0 still finds
  // the new position only in the shadow set.
  logic next_first;
  logic use_shadow;

  always_comb begin
    next_first = address_index[9:1] == 9'd511;
    use_shadow = next_first || address_index == 10'd0;
    if (next_first) begin
      read_address = shadow_offset[9:1];
    end else if (address_index == 10'd0) begin
      read_address = shadow_offset[9:1] + 9'd1;
    end else begin
      read_address = address_base + address_index[9:1];
    end
    read_request = address_slot & (use_shadow ? shadow_flag : address_flag);
  end

  // Word buffer
  nlc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | address_flag | product_flag | capture),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      current_word <= '0;
    end else if (capture) begin
      current_word <= template_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      previous_high <= '0;
    end else if (select_bin) begin
      previous_high <= current_word[31:16];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      first_low <= '0;
    end else if (select_first) begin
      first_low <= current_word[15:0];
    end
  end

  // Template value for the bin at the select stage
  always_comb begin
    if (!parity) begin
      selected = select_odd ? previous_high : current_word[15:0];
    end else if (select_last) begin
      selected = first_low;
    end else begin
      selected = select_odd ? current_word[15:0] : current_word[31:16];
    end
  end

  // Booth digits
  // Each radix-4 digit of the template value is kept as four one-hot selects (+1, +2, -1, -2),
  // decoded before the product stage so that the stage holds only the selects and the adders.
  function automatic logic [3:0] digit_selects(input logic [2:0] bits);
    logic one;
    logic two;

    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    digit_selects = {two & bits[2], one & bits[2], two & ~bits[2], one & ~bits[2]};
  endfunction

  function automatic logic [31:0] booth(input logic [15:0] pair);
    logic [8:0] digits_i;
    logic [8:0] digits_q;

    digits_i = {pair[15:8], 1'b0};
    digits_q = {pair[7:0], 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      booth[4*digit +: 4] = digit_selects(digits_i[2*digit +: 3]);
      booth[16+4*digit +: 4] = digit_selects(digits_q[2*digit +: 3]);
    end
  endfunction

  logic [31:0] product_digits;

  // The lane in the even slot selects one stage early and decodes on the way to its partner.
  if (SLOT == 1) begin : g_delay
    logic [15:0] value;
    logic [31:0] digits_delayed;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        value <= '0;
      end else if (select_bin) begin
        value <= selected;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        digits_delayed <= '0;
      end else begin
        digits_delayed <= booth(value);
      end
    end

    assign product_digits = digits_delayed;
  end else begin : g_direct
    logic [31:0] digits;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        digits <= '0;
      end else if (select_bin) begin
        digits <= booth(selected);
      end
    end

    assign product_digits = digits;
  end

  // Booth rows
  // Each row holds one multiple of a coefficient (18 bits) with its sign bit inverted. The
  // constant that completes the sign extension is added once for all lanes in the final
  // compressor. A lane that is not active gives zero multiples, whose rows sum to the same
  // constant: its coefficient registers load zero with the active flag, which keeps the
  // flag's fanout out of the rows and off the path into the compressor. The rows carry the
  // products negated, since the product-sum subtracts them from the bin.
  function automatic logic [WIDTH-1:0] row(input logic [3:0] selects, input logic negate,
                                           input logic [15:0] plain,
                                           input logic [16:0] negated, input int digit);
    logic [3:0] signed_selects;
    logic [17:0] single;
    logic [17:0] single_negated;
    logic [17:0] multiple;
    logic [WIDTH-1:0] extended;

    signed_selects = negate ? {selects[1:0], selects[3:2]} : selects;
    single = {{2{plain[15]}}, plain};
    single_negated = {negated[16], negated};
    multiple = ({18{signed_selects[0]}} & single)
             | ({18{signed_selects[1]}} & {single[16:0], 1'b0})
             | ({18{signed_selects[2]}} & single_negated)
             | ({18{signed_selects[3]}} & {single_negated[16:0], 1'b0});
    extended = WIDTH'({~multiple[17], multiple[16:0]});
    row = extended << (2 * digit);
  endfunction

  for (genvar digit = 0; digit < 4; digit++) begin : g_rows
    logic [3:0] selects_i;
    logic [3:0] selects_q;

    assign selects_i = product_digits[4*digit +: 4];
    assign selects_q = product_digits[16+4*digit +: 4];

    // I: -(cr*tI - ci*tQ)
    assign rows_i[digit*WIDTH +: WIDTH] = row(selects_i, 1'b1, active_re, negated_re, digit);
    assign rows_i[(digit+4)*WIDTH +: WIDTH] = row(selects_q, 1'b0, active_im, negated_im, digit);

    // Q: -(cr*tQ + ci*tI)
    assign rows_q[digit*WIDTH +: WIDTH] = row(selects_q, 1'b1, active_re, negated_re, digit);
    assign rows_q[(digit+4)*WIDTH +: WIDTH] = row(selects_i, 1'b1, active_im, negated_im, digit);
  end

endmodule
