// Complex multiply lane of the engine, two streams taken on alternate cycles.
module mad_eng_lane (
  input  wire        clk,
  input  wire        x_load,
  input  wire [31:0] x_in,            // {Q, I}
  input  wire [17:0] digits_re,       // Booth digits of f_re
  input  wire [17:0] digits_dif,      // of (f_im - f_re) / 2
  input  wire [17:0] digits_sum,      // of (f_re + f_im) / 2
  input  wire        cancel,
  input  wire        slot_valid,
  input  wire        slot_pair,
  input  wire        ahead_pair,      // slot one cycle before the lanes
  input  wire        ahead_first,
  input  wire [31:0] y_in,            // {Q, I} of the slot's stream
  output wire [49:0] acc0,            // {im, re} of the even stream
  output wire [49:0] acc1,
  output wire [63:0] word_out
);

  // OPERAND
  // The product x f uses three multiplies:
  //   re = f_re (x_re + x_im) - x_im (f_re + f_im)
  //   im = f_re (x_re + x_im) + x_re (f_im - f_re)
  reg signed [15:0] x_re;
  reg signed [15:0] x_im;
  reg signed [16:0] x_sum;

  wire signed [15:0] in_re = x_in[15:0];
  wire signed [15:0] in_im = x_in[31:16];

  always @(posedge clk) begin
    if (x_load) begin
      x_re  <= in_re;
      x_im  <= in_im;
      x_sum <= {in_re[15], in_re} + {in_im[15], in_im};
    end
  end

  // PARTIAL PRODUCTS
  // Each multiply is split at Booth digit 3 into two products of three rows,
  // so the first stage is shallow and the halves meet in the second.
  wire signed [22:0] common_lo;
  wire signed [22:0] common_hi;
  wire signed [21:0] dif_lo;
  wire signed [21:0] dif_hi;
  wire signed [21:0] sum_lo;
  wire signed [21:0] sum_hi;

  mad_eng_booth #(.WIDTH(17)) u_common_lo (.x(x_sum), .digits(digits_re[8:0]),   .product(common_lo));
  mad_eng_booth #(.WIDTH(17)) u_common_hi (.x(x_sum), .digits(digits_re[17:9]),  .product(common_hi));
  mad_eng_booth #(.WIDTH(16)) u_dif_lo    (.x(x_re),  .digits(digits_dif[8:0]),  .product(dif_lo));
  mad_eng_booth #(.WIDTH(16)) u_dif_hi    (.x(x_re),  .digits(digits_dif[17:9]), .product(dif_hi));
  mad_eng_booth #(.WIDTH(16)) u_sum_lo    (.x(x_im),  .digits(digits_sum[8:0]),  .product(sum_lo));
  mad_eng_booth #(.WIDTH(16)) u_sum_hi    (.x(x_im),  .digits(digits_sum[17:9]), .product(sum_hi));

  reg signed [22:0] part_common_lo;
  reg signed [22:0] part_common_hi;
  reg signed [21:0] part_dif_lo;
  reg signed [21:0] part_dif_hi;
  reg signed [21:0] part_sum_lo;
  reg signed [21:0] part_sum_hi;

  always @(posedge clk) begin
    part_common_lo <= common_lo;
    part_common_hi <= common_hi;
    part_dif_lo    <= dif_lo;
    part_dif_hi    <= dif_hi;
    part_sum_lo    <= sum_lo;
    part_sum_hi    <= sum_hi;
  end

  // PRODUCT
  // Each part is one four-operand sum. It wraps at 28 bits, which is exact
  // because the product fits, and only bits 27:8 are kept for both shifts.
  wire signed [27:0] common_lo_x = {{5{part_common_lo[22]}}, part_common_lo};
  wire signed [27:0] common_hi_x = {{5{part_common_hi[22]}}, part_common_hi};
  wire signed [27:0] dif_lo_x = {{6{part_dif_lo[21]}}, part_dif_lo};
  wire signed [27:0] dif_hi_x = {{6{part_dif_hi[21]}}, part_dif_hi};
  wire signed [27:0] sum_lo_x = {{6{part_sum_lo[21]}}, part_sum_lo};
  wire signed [27:0] sum_hi_x = {{6{part_sum_hi[21]}}, part_sum_hi};

  reg signed [19:0] prod_re;
  reg signed [19:0] prod_im;

  always @(posedge clk) begin
    prod_re <= 20'(((common_hi_x <<< 6) + common_lo_x - (sum_hi_x <<< 7) - (sum_lo_x <<< 1)) >>> 8);
    prod_im <= 20'(((common_hi_x <<< 6) + common_lo_x + (dif_hi_x <<< 7) + (dif_lo_x <<< 1)) >>> 8);
  end

  // ACCUMULATE OR CANCEL
  reg signed [24:0] acc_re [0:1];
  reg signed [24:0] acc_im [0:1];

  // The sum a slot adds to is picked a cycle early. Its own pair was last
  // written at least two cycles before, so the early copy is current.
  reg signed [24:0] base_re;
  reg signed [24:0] base_im;

  always @(posedge clk) begin
    base_re <= ahead_first ? 25'sd0 : acc_re[ahead_pair];
    base_im <= ahead_first ? 25'sd0 : acc_im[ahead_pair];
  end

  wire signed [24:0] total_re = base_re + {{5{prod_re[19]}}, prod_re};
  wire signed [24:0] total_im = base_im + {{5{prod_im[19]}}, prod_im};

  wire signed [18:0] y_re = {{3{y_in[15]}}, y_in[15:0]};
  wire signed [18:0] y_im = {{3{y_in[31]}}, y_in[31:16]};
  wire signed [18:0] diff_re = y_re - {prod_re[19], prod_re[19:2]};
  wire signed [18:0] diff_im = y_im - {prod_im[19], prod_im[19:2]};

  // A cancelled residual is kept wide and limited on its way to the write.
  always @(posedge clk) begin
    if (slot_valid) begin
      if (cancel) begin
        acc_re[slot_pair] <= {{6{diff_re[18]}}, diff_re};
        acc_im[slot_pair] <= {{6{diff_im[18]}}, diff_im};
      end else begin
        acc_re[slot_pair] <= total_re;
        acc_im[slot_pair] <= total_im;
      end
    end
  end

  assign acc0 = {acc_im[0], acc_re[0]};
  assign acc1 = {acc_im[1], acc_re[1]};
  wire signed [15:0] left_re [0:1];
  wire signed [15:0] left_im [0:1];

  mad_eng_sat16 #(.WIDTH(19)) u_sat_re0 (.value(acc_re[0][18:0]), .result(left_re[0]));
  mad_eng_sat16 #(.WIDTH(19)) u_sat_im0 (.value(acc_im[0][18:0]), .result(left_im[0]));
  mad_eng_sat16 #(.WIDTH(19)) u_sat_re1 (.value(acc_re[1][18:0]), .result(left_re[1]));
  mad_eng_sat16 #(.WIDTH(19)) u_sat_im1 (.value(acc_im[1][18:0]), .result(left_im[1]));

  assign word_out = {left_im[1], left_re[1], left_im[0], left_re[0]};

endmodule
