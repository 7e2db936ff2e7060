// One correlator lane: phase index, sine lookup and complex multiply-accumulate.
module mad_corr_lane (
  input  wire               clk,
  input  wire               first_issue,   // stage 0 holds k = 0
  input  wire               first_index,   // stage 1 holds k = 0
  input  wire               first_acc,     // stage 5 holds k = 0
  input  wire               last_acc,      // stage 6 holds k = 138
  input  wire [7:0]         job_lag,
  input  wire [3:0]         job_stream,
  input  wire [7:0]         chirp,         // q(k) of the element in stage 1
  input  wire [383:0]       re_words,      // RE read data, stage 2
  output reg  signed [15:0] corr_re,
  output reg  signed [15:0] corr_im
);

  // PHASE INDEX
  reg  [7:0] lag;
  reg  [7:0] lag_phase;   // k n mod 139, stage 1
  reg  [7:0] phase;       // m(k, n), stage 2
  wire [7:0] lag_phase_next;
  wire [7:0] phase_next;

  mad_fe_mod139_add u_lag_add (
    .a   (lag_phase),
    .b   (lag),
    .sum (lag_phase_next)
  );

  mad_fe_mod139_add u_phase_add (
    .a   (chirp),
    .b   (lag_phase),
    .sum (phase_next)
  );

  always @(posedge clk) begin
    if (first_issue) begin
      lag <= job_lag;
      lag_phase <= 8'd0;
    end else begin
      lag_phase <= lag_phase_next;
    end
    phase <= phase_next;
  end

  // SINE LOOKUP
  wire signed [11:0] rom_cos;
  wire signed [11:0] rom_sin;
  reg  signed [11:0] w_cos;
  reg  signed [11:0] w_sin;
  reg  signed [12:0] w_sum;

  mad_sine_rom u_rom (
    .index     (phase),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  always @(posedge clk) begin
    w_cos <= rom_cos;
    w_sin <= rom_sin;
    w_sum <= 13'(rom_cos) + 13'(rom_sin);
  end

  // STREAM SELECT
  // The stream is kept one-hot, so the select is an AND-OR over the 16 slots.
  reg  [15:0]        stream;
  reg  [23:0]        slot;
  reg  signed [11:0] y_re;
  reg  signed [12:0] y_sum;    // yI + yQ
  reg  signed [12:0] y_diff;   // yQ - yI
  wire signed [11:0] slot_re;
  wire signed [11:0] slot_im;

  integer index;

  always @(*) begin
    slot = 24'd0;
    for (index = 0; index < 16; index = index + 1) begin
      if (stream[index])
        slot = slot | re_words[24*index+:24];
    end
  end

  assign slot_re = slot[11:0];
  assign slot_im = slot[23:12];

  always @(posedge clk) begin
    if (first_index)
      stream <= 16'd1 << job_stream;
    y_re <= slot_re;
    y_sum <= 13'(slot_re) + 13'(slot_im);
    y_diff <= 13'(slot_im) - 13'(slot_re);
  end

  // MULTIPLY, THREE PRODUCTS
  // Three real products give the complex one:
  //   re = yI (wc + ws) - ws (yI + yQ),  im = yI (wc + ws) + wc (yQ - yI).
  // |re| and |im| stay below 2^22, so every term is kept modulo 2^23.
  reg signed [22:0] k_common;
  reg signed [22:0] k_re;
  reg signed [22:0] k_im;

  always @(posedge clk) begin
    k_common <= y_re * w_sum;
    k_re <= y_sum * w_sin;
    k_im <= y_diff * w_cos;
  end

  // MULTIPLY, SUM AND SHIFT
  reg signed [16:0] prod_re;
  reg signed [16:0] prod_im;

  always @(posedge clk) begin
    prod_re <= 17'((k_common - k_re) >>> 6);
    prod_im <= 17'((k_common + k_im) >>> 6);
  end

  // ACCUMULATE
  reg signed [24:0] acc_re;
  reg signed [24:0] acc_im;

  always @(posedge clk) begin
    if (first_acc) begin
      acc_re <= 25'(prod_re);
      acc_im <= 25'(prod_im);
    end else begin
      acc_re <= acc_re + 25'(prod_re);
      acc_im <= acc_im + 25'(prod_im);
    end
  end

  // RESULT, SAT16 OF ACC >>> 8
  wire clip_re;
  wire clip_im;

  assign clip_re = acc_re[24] ^ acc_re[23];
  assign clip_im = acc_im[24] ^ acc_im[23];

  always @(posedge clk) begin
    if (last_acc) begin
      corr_re <= clip_re ? {acc_re[24], {15{~acc_re[24]}}} : acc_re[23:8];
      corr_im <= clip_im ? {acc_im[24], {15{~acc_im[24]}}} : acc_im[23:8];
    end
  end

endmodule
