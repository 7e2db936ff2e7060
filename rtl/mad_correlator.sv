// Correlation sequencer, RE memory reads and the gated bank of correlator lanes.
module mad_correlator #(
  parameter CORR_LANES = 6
) (
  input  wire                     clk,
  input  wire                     rst,
  input  wire                     scan_en,
  input  wire                     start,
  input  wire [1:0]               groups_m1,
  input  wire [1:0]               roots_m1,
  input  wire [31:0]              roots,
  output wire [3:0]               re_rd_en,
  output wire [7:0]               re_rd_addr,
  input  wire [383:0]             re_rd_data,    // {RE3, RE2, RE1, RE0}, bits 95:0 of each
  output reg                      re_release,
  output wire                     round_done,
  output reg  [CORR_LANES-1:0]    round_mask,    // lanes with a job in the finished round
  output wire [16*CORR_LANES-1:0] corr_re,
  output wire [16*CORR_LANES-1:0] corr_im
);

  localparam [4:0] LANE_STEP = 5'(CORR_LANES);

  // ROUND SEQUENCE
  reg        active;
  reg  [7:0] k;
  reg  [1:0] root;
  wire       issue_first;
  wire       issue_last;
  wire       root_end;
  wire [4:0] streams;
  wire [7:0] root_index;

  assign streams = {1'b0, groups_m1, 2'b11} + 5'd1;
  assign issue_first = active & (k == 8'd0);
  assign issue_last = active & (k == 8'd138);
  assign root_index = roots[8*root+:8];

  // JOBS PER LANE
  // Each lane advances by CORR_LANES jobs per round, at most two wraps of the
  // stream count because CORR_LANES <= 8 and at least four streams are configured.
  reg  [7:0]            job_lag    [0:CORR_LANES-1];
  reg  [3:0]            job_stream [0:CORR_LANES-1];
  wire [7:0]            next_lag   [0:CORR_LANES-1];
  wire [3:0]            next_stream[0:CORR_LANES-1];
  wire [7:0]            init_lag   [0:CORR_LANES-1];
  wire [3:0]            init_stream[0:CORR_LANES-1];
  wire [CORR_LANES-1:0] job_valid;
  wire [7:0]            lane_lag   [0:CORR_LANES-1];

  genvar lane;
  for (lane = 0; lane < CORR_LANES; lane = lane + 1) begin : g_job
    wire [4:0] lane_index;
    wire [4:0] stream_sum;
    wire       wrap_one;
    wire       wrap_two;
    wire [3:0] less_one;
    wire [3:0] less_two;

    assign lane_index = 5'(lane);
    assign stream_sum = {1'b0, job_stream[lane]} + LANE_STEP;
    assign wrap_one = stream_sum >= streams;
    assign wrap_two = {1'b0, stream_sum} >= {streams, 1'b0};
    assign less_one = stream_sum[3:0] - streams[3:0];
    assign less_two = stream_sum[3:0] - {streams[2:0], 1'b0};
    assign next_stream[lane] = wrap_two ? less_two : wrap_one ? less_one : stream_sum[3:0];
    assign next_lag[lane] = job_lag[lane] + {6'd0, wrap_two, wrap_one & !wrap_two};

    assign init_lag[lane] = (lane_index >= streams) ? 8'd1 : 8'd0;
    assign init_stream[lane] = (lane_index >= streams) ? 4'(lane_index - streams) : lane_index[3:0];

    assign job_valid[lane] = job_lag[lane] <= 8'd138;
    assign lane_lag[lane] = job_valid[lane] ? job_lag[lane] : 8'd0;
  end

  // The next round of lane 0 is past lag 138 when this round holds the root's last job
  assign root_end = next_lag[0] > 8'd138;

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      k <= 8'd0;
      root <= 2'd0;
      re_release <= 1'b0;
    end else begin
      re_release <= issue_last & root_end & (root == roots_m1);
      if (start) begin
        active <= 1'b1;
        k <= 8'd0;
        root <= 2'd0;
      end else if (active) begin
        k <= issue_last ? 8'd0 : k + 8'd1;
        if (issue_last & root_end) begin
          root <= root + 2'd1;
          if (root == roots_m1)
            active <= 1'b0;
        end
      end
    end
  end

  integer index;

  always @(posedge clk) begin
    if (start | (issue_last & root_end)) begin
      for (index = 0; index < CORR_LANES; index = index + 1) begin
        job_lag[index] <= init_lag[index];
        job_stream[index] <= init_stream[index];
      end
    end else if (issue_last) begin
      for (index = 0; index < CORR_LANES; index = index + 1) begin
        job_lag[index] <= next_lag[index];
        job_stream[index] <= next_stream[index];
      end
    end
  end

  always @(posedge clk) begin
    if (issue_last)
      round_mask <= job_valid;
  end

  // RE READS
  assign re_rd_addr = k;
  assign re_rd_en[0] = active;
  assign re_rd_en[1] = active & (groups_m1 >= 2'd1);
  assign re_rd_en[2] = active & (groups_m1 >= 2'd2);
  assign re_rd_en[3] = active & (groups_m1 == 2'd3);

  // CHIRP PHASE, STAGE 1
  // chirp is q(k) and chirp_step is u (k + 1), both modulo 139.
  reg  [7:0] chirp;
  reg  [7:0] chirp_step;
  wire [7:0] chirp_next;
  wire [7:0] chirp_step_next;

  mad_fe_mod139_add u_chirp_add (
    .a   (chirp),
    .b   (chirp_step),
    .sum (chirp_next)
  );

  mad_fe_mod139_add u_step_add (
    .a   (chirp_step),
    .b   (root_index),
    .sum (chirp_step_next)
  );

  always @(posedge clk) begin
    if (issue_first) begin
      chirp <= 8'd0;
      chirp_step <= root_index;
    end else if (active) begin
      chirp <= chirp_next;
      chirp_step <= chirp_step_next;
    end
  end

  // PIPELINE CONTROL
  reg [6:1] stage_valid;
  reg [5:1] stage_first;
  reg [7:1] stage_last;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 6'd0;
      stage_first <= 5'd0;
      stage_last <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[5:1], active};
      stage_first <= {stage_first[4:1], issue_first};
      stage_last <= {stage_last[6:1], issue_last};
    end
  end

  assign round_done = stage_last[7];

  // LANE BANK
  wire lane_clk;
  wire lane_enable;

  assign lane_enable = active | (|stage_valid[6:1]);

  clock_gate u_lane_cg (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (lane = 0; lane < CORR_LANES; lane = lane + 1) begin : g_lane
    mad_corr_lane u_lane (
      .clk         (lane_clk),
      .first_issue (issue_first),
      .first_index (stage_first[1]),
      .first_acc   (stage_first[5]),
      .last_acc    (stage_last[6]),
      .job_lag     (lane_lag[lane]),
      .job_stream  (job_stream[lane]),
      .chirp       (chirp),
      .re_words    (re_rd_data),
      .corr_re     (corr_re[16*lane+15:16*lane]),
      .corr_im     (corr_im[16*lane+15:16*lane])
    );
  end

endmodule
