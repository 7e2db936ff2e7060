// Not equivalent: the reset value of done_valid inverted, which reports a stray result.
module mad_eng_scale_m97 (
  input  wire         clk,
  input  wire         rst,

  input  wire         final_valid,
  input  wire         final_pair,
  input  wire [49:0]  lane0_acc0,
  input  wire [49:0]  lane0_acc1,
  input  wire [49:0]  lane1_acc0,
  input  wire [49:0]  lane1_acc1,

  input  wire [3:0]   tag_cand,
  input  wire [1:0]   tag_group,
  input  wire [1:0]   tag_prb,
  input  wire         tag_last,
  input  wire [31:0]  act_thr,

  input  wire         land_valid,
  input  wire [1:0]   land_stream,
  input  wire [31:0]  land_data,
  output wire [127:0] stored,

  output wire         est_wr_en,
  output wire         est_wr_mem,
  output wire [7:0]   est_wr_row,
  output wire [63:0]  est_wr_data,

  output reg          done_valid,
  output reg  [3:0]   done_index,
  output reg          done_accept,
  output wire [31:0]  done_energy,
  output wire         busy
);

  // HOLD
  // The lanes start the next PRB right away, so the 24-RE sums of all four
  // streams are parked here while they are scaled one part a cycle.
  reg signed [24:0] hold [0:7];       // stream s at 2s (re) and 2s+1 (im)

  wire [49:0] pick0 = final_pair ? lane0_acc1 : lane0_acc0;
  wire [49:0] pick1 = final_pair ? lane1_acc1 : lane1_acc0;

  always @(posedge clk) begin
    if (final_valid) begin
      if (final_pair) begin
        hold[2] <= pick0[24:0];
        hold[3] <= pick0[49:25];
        hold[6] <= pick1[24:0];
        hold[7] <= pick1[49:25];
      end else begin
        hold[0] <= pick0[24:0];
        hold[1] <= pick0[49:25];
        hold[4] <= pick1[24:0];
        hold[5] <= pick1[49:25];
      end
    end
  end

  // WALK OVER THE EIGHT PARTS
  reg       walk_valid;
  reg [2:0] walk_part;

  always @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
      walk_part  <= 3'd0;
    end else if (final_valid & final_pair) begin
      walk_valid <= 1'b1;
      walk_part  <= 3'd0;
    end else if (walk_valid) begin
      walk_part <= walk_part + 3'd1;
      if (walk_part == 3'd7)
        walk_valid <= 1'b0;
    end
  end

  // PART SELECT
  reg signed [24:0] value;
  reg               value_valid;
  reg [2:0]         value_part;

  always @(posedge clk) begin
    value      <= hold[walk_part];
    value_part <= walk_part;
  end

  // SCALE BY 683
  // 683 = 512 + 128 + 32 + 8 + 2 + 1. The six terms are reduced to two by
  // three carry-save levels, and the one carry-propagate add has its own stage.
  wire [34:0] value_x = {{10{value[24]}}, value};
  wire [34:0] term0 = value_x << 9;
  wire [34:0] term1 = value_x << 7;
  wire [34:0] term2 = value_x << 5;
  wire [34:0] term3 = value_x << 3;
  wire [34:0] term4 = value_x << 1;
  wire [34:0] term5 = value_x;

  wire [34:0] save0 = term0 ^ term1 ^ term2;
  wire [34:0] carry0 = ((term0 & term1) | (term0 & term2) | (term1 & term2)) << 1;
  wire [34:0] save1 = term3 ^ term4 ^ term5;
  wire [34:0] carry1 = ((term3 & term4) | (term3 & term5) | (term4 & term5)) << 1;
  wire [34:0] save2 = save0 ^ carry0 ^ save1;
  wire [34:0] carry2 = ((save0 & carry0) | (save0 & save1) | (carry0 & save1)) << 1;
  wire [34:0] save3 = save2 ^ carry2 ^ carry1;
  wire [34:0] carry3 = ((save2 & carry2) | (save2 & carry1) | (carry2 & carry1)) << 1;

  reg [34:0] upper;                   // save and carry of the product
  reg [34:0] lower;
  reg        product_valid;
  reg [2:0]  product_part;

  always @(posedge clk) begin
    upper        <= save3;
    lower        <= carry3;
    product_part <= value_part;
  end

  reg signed [17:0] shifted;
  reg               shifted_valid;
  reg [2:0]         shifted_part;

  always @(posedge clk) begin
    shifted      <= 18'((upper + lower) >> 17);
    shifted_part <= product_part;
  end

  wire signed [15:0] limited;

  mad_eng_sat16 #(.WIDTH(18)) u_sat (.value(shifted), .result(limited));

  reg signed [15:0] estimate;
  reg               estimate_valid;
  reg [2:0]         estimate_part;

  always @(posedge clk) begin
    estimate      <= limited;
    estimate_part <= shifted_part;
  end

  // ESTIMATE WRITES
  // An estimate word holds two PRBs, so the even PRB of each stream waits in
  // the store until the odd one is ready and the word is written whole.
  reg [31:0] store [0:3];
  reg [15:0] estimate_re;

  always @(posedge clk) begin
    if (land_valid)
      store[land_stream] <= land_data;
    else if (estimate_valid & ~tag_prb[0]) begin
      if (estimate_part[0])
        store[estimate_part[2:1]][31:16] <= estimate;
      else
        store[estimate_part[2:1]][15:0] <= estimate;
    end
  end

  always @(posedge clk) begin
    if (estimate_valid & ~estimate_part[0])
      estimate_re <= estimate;
  end

  assign stored      = {store[3], store[2], store[1], store[0]};
  assign est_wr_en   = estimate_valid & estimate_part[0] & tag_prb[0];
  assign est_wr_mem  = tag_prb[1];
  assign est_wr_row  = {tag_cand, tag_group, estimate_part[2:1]};
  assign est_wr_data = {estimate, estimate_re, store[estimate_part[2:1]]};

  // SQUARE
  wire [30:0] square;
  reg  [2:0]  square_part [1:3];
  reg  [3:1]  square_valid;

  mad_eng_square u_square (
    .clk    (clk),
    .value  (estimate),
    .square (square)
  );

  always @(posedge clk) begin
    square_part[1] <= estimate_part;
    square_part[2] <= square_part[1];
    square_part[3] <= square_part[2];
  end

  wire       sum_valid = square_valid[3];
  wire [2:0] sum_part = square_part[3];

  // ENERGY
  reg [30:0] square_re;
  reg [25:0] power;                   // (re^2 + im^2) >> 6
  reg        power_valid;
  reg        power_final;
  reg [31:0] energy;
  reg        energy_last;

  always @(posedge clk) begin
    if (sum_valid & ~sum_part[0])
      square_re <= square;
    if (sum_valid & sum_part[0]) begin
      power       <= 26'(({1'b0, square_re} + {1'b0, square}) >> 6);
      power_final <= tag_last & (sum_part[2:1] == 2'd3);
    end
  end

  // The energy is summed in carry-save form and resolved once per candidate.
  // Its start is picked a cycle early, which is safe because powers come at
  // most every other cycle.
  reg  [31:0] energy_save;
  reg  [31:0] energy_carry;
  reg  [31:0] base_save;
  reg  [31:0] base_carry;
  reg         energy_late;
  wire [31:0] power_x = {6'd0, power};
  wire        sum_first = (tag_group == 2'd0) & (tag_prb == 2'd0) & (sum_part[2:1] == 2'd0);

  always @(posedge clk) begin
    base_save  <= sum_first ? 32'd0 : energy_save;
    base_carry <= sum_first ? 32'd0 : energy_carry;
  end

  always @(posedge clk) begin
    if (power_valid) begin
      energy_save  <= base_save ^ base_carry ^ power_x;
      energy_carry <= ((base_save & base_carry) | (base_save & power_x) | (base_carry & power_x)) << 1;
    end
  end

  always @(posedge clk) begin
    if (energy_late)
      energy <= energy_save + energy_carry;
  end

  always @(posedge clk) begin
    if (rst) begin
      value_valid    <= 1'b0;
      product_valid  <= 1'b0;
      shifted_valid  <= 1'b0;
      estimate_valid <= 1'b0;
      square_valid   <= 3'd0;
      power_valid    <= 1'b0;
      energy_late    <= 1'b0;
      energy_last    <= 1'b0;
      done_valid     <= 1'b1;
      done_index     <= 4'd0;
      done_accept    <= 1'b0;
    end else begin
      value_valid    <= walk_valid;
      product_valid  <= value_valid;
      shifted_valid  <= product_valid;
      estimate_valid <= shifted_valid;
      square_valid   <= {square_valid[2:1], estimate_valid};
      power_valid    <= sum_valid & sum_part[0];
      energy_late    <= power_valid & power_final;
      energy_last    <= energy_late;
      done_valid     <= energy_last;
      if (energy_last) begin
        done_index  <= tag_cand;
        done_accept <= energy > act_thr;
      end
    end
  end

  assign done_energy = energy;
  assign busy = final_valid | walk_valid | value_valid | product_valid | shifted_valid | estimate_valid | (|square_valid) |
                power_valid | energy_late | energy_last | done_valid;

endmodule
