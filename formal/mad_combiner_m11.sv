// mad_combiner with round_done inverted as the load condition of walk_last alone (mutant 11).
module mad_combiner_m11 #(
  parameter CORR_LANES = 6
) (
  input  wire                     clk,
  input  wire                     rst,
  input  wire                     start,
  input  wire [1:0]               groups_m1,
  input  wire [1:0]               roots_m1,
  input  wire                     round_done,
  input  wire [CORR_LANES-1:0]    round_mask,
  input  wire [16*CORR_LANES-1:0] corr_re,
  input  wire [16*CORR_LANES-1:0] corr_im,
  output reg  [1:0]               prof_rd_en,
  output reg  [1:0]               prof_wr_en,
  output reg  [7:0]               prof_addr,
  output reg  [63:0]              prof_wr_data,
  input  wire [31:0]              prof_rd_low0,   // even halves of the profile words
  input  wire [31:0]              prof_rd_low1,
  output reg                      done
);

  // LANE WALK
  // Two elements per lane, the real part first, over the lanes that had a job.
  // The lane pointer is one-hot and walk_last marks the last lane with a job.
  reg                   walking;
  reg                   walk_part;
  reg  [CORR_LANES-1:0] walk_lane;
  reg  [CORR_LANES-1:0] walk_last;
  wire                  walk_end;

  assign walk_end = walk_part & (|(walk_lane & walk_last));

  always @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      walk_part <= 1'b0;
    end else if (round_done) begin
      walking <= 1'b1;
      walk_part <= 1'b0;
    end else if (walking) begin
      walk_part <= !walk_part;
      if (walk_end)
        walking <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (round_done) begin
      walk_lane <= {{(CORR_LANES-1){1'b0}}, 1'b1};
    end else if (walking & walk_part) begin
      walk_lane <= walk_lane << 1;
    end
  end

  // MUTANT
  always @(posedge clk) begin
    if (!round_done)
      walk_last <= round_mask & ~(round_mask >> 1);
  end

  // A round lasts 139 cycles, far longer than the walk. Cycles in reset are
  // skipped, because the walk state is unknown until the reset has passed.
  always @(posedge clk)
    assert (rst !== 1'b0 || !(round_done && walking)) else $error("mad_combiner: round result before the walk ended");

  // MAGNITUDE
  reg signed [15:0] element;
  reg        [15:0] magnitude;

  integer lane;

  always @(*) begin
    element = 16'd0;
    for (lane = 0; lane < CORR_LANES; lane = lane + 1) begin
      if (walk_lane[lane])
        element = element | (walk_part ? corr_im[16*lane+:16] : corr_re[16*lane+:16]);
    end
  end

  always @(posedge clk)
    magnitude <= element[15] ? 16'(-element) : element;

  // SQUARE IN TWO STAGES
  reg [23:0] square_low;
  reg [22:0] square_high;
  reg [30:0] square;

  always @(posedge clk) begin
    square_low <= magnitude * magnitude[7:0];
    square_high <= 23'(magnitude * magnitude[15:8]);
    square <= 31'(square_low) + {square_high, 8'd0};
  end

  // ELEMENT CONTROL
  reg [3:1] stage_valid;
  reg [3:1] stage_part;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 3'd0;
      stage_part <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[2:1], walking};
      stage_part <= {stage_part[2:1], walk_part};
    end
  end

  // POWER OF ONE STREAM
  reg [30:0] square_re;
  reg [27:0] power;
  reg        power_valid;

  always @(posedge clk) begin
    if (stage_valid[3] & !stage_part[3])
      square_re <= square;
    power <= 28'(({1'b0, square_re} + {1'b0, square}) >> 4);
  end

  always @(posedge clk) begin
    if (rst)
      power_valid <= 1'b0;
    else
      power_valid <= stage_valid[3] & stage_part[3];
  end

  // SUM PER LAG
  reg  [3:0]  stream;
  reg  [7:0]  lag;
  reg  [1:0]  root;
  reg  [31:0] lag_sum;
  reg         lag_done;
  reg  [7:0]  done_lag;
  reg  [1:0]  done_root;
  wire [3:0]  streams_m1;

  assign streams_m1 = {groups_m1, 2'b11};

  always @(posedge clk) begin
    if (rst) begin
      stream <= 4'd0;
      lag <= 8'd0;
      root <= 2'd0;
      lag_done <= 1'b0;
    end else if (start) begin
      stream <= 4'd0;
      lag <= 8'd0;
      root <= 2'd0;
      lag_done <= 1'b0;
    end else begin
      lag_done <= power_valid & (stream == streams_m1);
      if (power_valid) begin
        if (stream == streams_m1) begin
          stream <= 4'd0;
          if (lag == 8'd138) begin
            lag <= 8'd0;
            root <= root + 2'd1;
          end else begin
            lag <= lag + 8'd1;
          end
        end else begin
          stream <= stream + 4'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (power_valid) begin
      lag_sum <= (stream == 4'd0) ? {4'd0, power} : lag_sum + {4'd0, power};
      done_lag <= lag;
      done_root <= root;
    end
  end

  // PROFILE WRITE
  // An odd root slot reads the word first and keeps the even half. Lags finish
  // at least eight cycles apart, so one write is done before the next read.
  reg  [31:0] write_power;
  reg  [1:0]  write_root;
  reg  [4:1]  write_step;
  wire [31:0] read_low;

  assign read_low = write_root[1] ? prof_rd_low1 : prof_rd_low0;

  always @(posedge clk) begin
    if (lag_done) begin
      write_power <= lag_sum;
      write_root <= done_root;
      prof_addr <= done_lag;
    end
    if (write_step[3])
      prof_wr_data <= write_root[0] ? {write_power, read_low} : {32'd0, write_power};
  end

  always @(posedge clk) begin
    if (rst) begin
      write_step <= 4'd0;
      prof_rd_en <= 2'd0;
      prof_wr_en <= 2'd0;
      done <= 1'b0;
    end else begin
      write_step <= {write_step[3:1], lag_done};
      prof_rd_en <= {2{lag_done & done_root[0]}} & {done_root[1], !done_root[1]};
      prof_wr_en <= {2{write_step[3]}} & {write_root[1], !write_root[1]};
      done <= write_step[4] & (write_root == roots_m1) & (prof_addr == 8'd138);
    end
  end

endmodule
