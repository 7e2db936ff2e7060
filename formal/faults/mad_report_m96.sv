// mad_report that reads one candidate row beyond the count, a fault for m96_reads.
module mad_report (
  input  wire         clk,
  input  wire         rst,

  input  wire         head_valid,
  input  wire [7:0]   head_number,
  input  wire [4:0]   head_cand_count,
  input  wire [4:0]   head_accepted,
  input  wire [2:0]   head_passes_run,
  input  wire [7:0]   head_overflow,
  input  wire         head_prach_error,
  input  wire         head_dmrs_error,
  input  wire         head_engine_run,
  input  wire         head_aborted,
  input  wire         head_dmrs_dropped,
  input  wire [1:0]   head_groups_m1,
  input  wire         head_engine_live,
  output reg  [3:0]   cand_rd_index,
  input  wire [93:0]  cand_rd_data,

  output reg          est_rd_en,
  output reg  [7:0]   est_rd_row,
  input  wire [127:0] est_rd_data,

  output reg          report_done,
  output reg          report_trailer,
  output wire         ev_report_done,
  output reg          ev_abort,

  output reg  [127:0] m_axis_tdata,
  output reg  [1:0]   m_axis_tuser,
  output reg          m_axis_tlast,
  output reg          m_axis_tvalid,
  input  wire         m_axis_tready
);

  localparam [1:0] BEAT_HEADER  = 2'd0;
  localparam [1:0] BEAT_CAND    = 2'd1;
  localparam [1:0] BEAT_EST     = 2'd2;
  localparam [1:0] BEAT_TRAILER = 2'd3;

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] HEADER  = 3'd1;
  localparam [2:0] CANDS   = 3'd2;
  localparam [2:0] DRAIN   = 3'd3;
  localparam [2:0] ESTS    = 3'd4;
  localparam [2:0] TRAILER = 3'd5;
  localparam [2:0] FINISH  = 3'd6;

  // A beat is issued four cycles before it can leave, so four credits over the three
  // pipeline stages, the queue and the output register keep the egress busy every cycle.
  localparam [2:0] CREDITS = 3'd4;

  // The last estimate beat waits two cycles before it counts as read from a live domain,
  // which covers a msg_ready that trails the clamps by up to two cycles.
  localparam [1:0] CONFIRM = 2'd2;

  function automatic [3:0] lowest_user(input [15:0] mask);
    integer i;
    begin
      lowest_user = 4'd0;
      for (i = 15; i >= 0; i = i - 1)
        if (mask[i])
          lowest_user = i[3:0];
    end
  endfunction

  function automatic [1:0] advance(input [1:0] pointer, input [1:0] steps);
    reg [2:0] sum;
    begin
      sum = {1'b0, pointer} + {1'b0, steps};
      advance = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
    end
  endfunction

  function automatic [2:0] used_slots(input [1:0] pointer, input [1:0] count);
    reg [5:0] span;
    begin
      span = {3'd0, 3'b111 >> (2'd3 - count)} << pointer;
      used_slots = span[2:0] | span[5:3];
    end
  endfunction

  // SEQUENCER STATE
  reg  [2:0]  state;
  reg         armed;        // head_valid was seen low since the last packet
  reg         est_open;     // estimate beats remain that an abort would replace
  reg         trailer_due;
  reg  [3:0]  cand_next;
  reg  [3:0]  user;
  reg  [3:0]  stream;
  reg  [15:0] users_left;   // accepted users after the current one
  reg  [15:0] user_mask;

  // PIPELINE
  reg         s1_valid;
  reg  [1:0]  s1_kind;
  reg         s1_last;
  reg  [3:0]  s1_index;
  reg         s2_valid;
  reg  [1:0]  s2_kind;
  reg         s2_last;
  reg         s3_valid;
  reg  [1:0]  s3_kind;
  reg         s3_last;
  reg  [127:0] beat_q;

  // QUEUE
  reg  [127:0] queue_data [0:2];
  reg  [1:0]   queue_kind [0:2];
  reg          queue_last [0:2];
  reg  [1:0]  read_ptr;
  reg  [1:0]  write_ptr;
  reg  [1:0]  queue_count;
  reg         hold;           // the newest queue entry waits for its confirmation
  reg  [1:0]  confirm_timer;

  // FLOW CONTROL
  wire       pop = m_axis_tvalid && m_axis_tready;
  wire       out_free = !m_axis_tvalid || pop;
  wire [2:0] used = {1'b0, queue_count} + {2'd0, m_axis_tvalid} + {2'd0, s1_valid}
                    + {2'd0, s2_valid} + {2'd0, s3_valid};
  wire       room = (used < CREDITS) || pop;

  wire aborting = est_open && !head_engine_live;
  wire confirm = hold && (confirm_timer == 2'd1) && head_engine_live;

  wire issue_state = (state == HEADER) || (state == CANDS) || (state == ESTS) || (state == TRAILER);
  wire issue = issue_state && room && !aborting;

  wire [3:0] cand_final = head_cand_count[3:0];  // FAULT
  wire [3:0] stream_final = {head_groups_m1, 2'b11};

  reg  [1:0] issue_kind;
  reg        issue_last;

  always @* begin
    case (state)
      HEADER: begin
        issue_kind = BEAT_HEADER;
        issue_last = head_cand_count == 5'd0;
      end
      CANDS: begin
        issue_kind = BEAT_CAND;
        issue_last = (cand_next == cand_final) && (head_accepted == 5'd0);
      end
      ESTS: begin
        issue_kind = BEAT_EST;
        issue_last = (users_left == 16'd0) && (stream == stream_final);
      end
      default: begin
        issue_kind = BEAT_TRAILER;
        issue_last = 1'b1;
      end
    endcase
  end

  // SEQUENCER
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      armed <= 1'b0;
      est_open <= 1'b0;
      trailer_due <= 1'b0;
    end else begin
      if (aborting) begin
        est_open <= 1'b0;
        trailer_due <= 1'b1;
      end else if (confirm) begin
        est_open <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (!head_valid)
            armed <= 1'b1;
          if (head_valid && armed) begin
            state <= HEADER;
            armed <= 1'b0;
            est_open <= head_engine_run && (head_accepted != 5'd0);
            trailer_due <= 1'b0;
          end
        end
        HEADER: begin
          if (issue)
            state <= (head_cand_count == 5'd0) ? FINISH : CANDS;
        end
        CANDS: begin
          if (issue && cand_next == cand_final) begin
            if (trailer_due)
              state <= TRAILER;
            else if (head_accepted != 5'd0)
              state <= DRAIN;
            else
              state <= FINISH;
          end
        end
        DRAIN: begin
          if (aborting)
            state <= TRAILER;
          else if (!s1_valid && !s2_valid)
            state <= ESTS;
        end
        ESTS: begin
          if (aborting)
            state <= TRAILER;
          else if (issue && stream == stream_final && users_left == 16'd0)
            state <= FINISH;
        end
        TRAILER: begin
          if (issue)
            state <= FINISH;
        end
        default: begin
          if (aborting)
            state <= TRAILER;
          else if (pop && m_axis_tlast)
            state <= IDLE;
        end
      endcase
    end
  end

  // Accepted users are collected from the candidate beats, so the estimate walk starts
  // only once the last candidate read has come back.
  always @(posedge clk) begin
    if (state == IDLE)
      cand_next <= 4'd0;
    else if (issue && state == CANDS)
      cand_next <= cand_next + 4'd1;

    if (state == IDLE)
      user_mask <= 16'd0;
    else if (s2_valid && s2_kind == BEAT_CAND)
      user_mask[cand_rd_index] <= cand_rd_data[58] && head_engine_run;

    if (state == DRAIN) begin
      user <= lowest_user(user_mask);
      users_left <= user_mask & (user_mask - 16'd1);
      stream <= 4'd0;
    end else if (issue && state == ESTS) begin
      if (stream == stream_final) begin
        stream <= 4'd0;
        user <= lowest_user(users_left);
        users_left <= users_left & (users_left - 16'd1);
      end else begin
        stream <= stream + 4'd1;
      end
    end
  end

  // ISSUE PIPELINE
  // Stage 1 drives the estimate read, stage 2 the candidate read, and stage 3 meets the
  // estimate data. Estimate beats still in flight are dropped when the occasion aborts.
  wire [93:0] cand_fields = cand_rd_data & {{36{head_engine_run}}, {58{1'b1}}};
  wire        unused_phase = ^cand_fields[57:50];  // phases serve the engine only

  wire [127:0] header_beat = {91'd0, head_dmrs_dropped, head_aborted, head_engine_run,
                              head_dmrs_error, head_prach_error, head_overflow,
                              head_passes_run, head_accepted, 3'd0, head_cand_count,
                              head_number};
  wire [127:0] cand_beat = {32'd0, cand_fields[93:62], cand_fields[49:18], 10'd0,
                            cand_fields[61:59], cand_fields[58], cand_fields[17:0]};

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      est_rd_en <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid && !(aborting && s1_kind == BEAT_EST);
      s3_valid <= s2_valid && !(aborting && s2_kind == BEAT_EST);
      est_rd_en <= issue && state == ESTS;
    end
  end

  always @(posedge clk) begin
    s1_kind <= issue_kind;
    s1_last <= issue_last;
    s1_index <= cand_next;
    if (issue && state == ESTS)
      est_rd_row <= {user, stream};

    s2_kind <= s1_kind;
    s2_last <= s1_last;
    if (s1_valid && s1_kind == BEAT_CAND)
      cand_rd_index <= s1_index;

    s3_kind <= s2_kind;
    s3_last <= s2_last;
    if (s2_kind == BEAT_HEADER)
      beat_q <= header_beat;
    else if (s2_kind == BEAT_CAND)
      beat_q <= cand_beat;
    else
      beat_q <= 128'd0;
  end

  // QUEUE AND EGRESS REGISTERS
  // The queue holds the beats that the output register cannot take yet. On an abort its
  // estimate beats, always the newest entries, are cut away, and the trailer follows the
  // beat already on the port.
  wire [127:0] stage3_data = (s3_kind == BEAT_EST) ? est_rd_data : beat_q;
  wire         stage3_write = s3_valid && !(aborting && s3_kind == BEAT_EST);
  wire         stage3_hold = (s3_kind == BEAT_EST) && s3_last;

  // Only the output register and the queue pointers wait for m_axis_tready. A beat is
  // always written to the free slot, so the queue data does not hang on the port.
  wire head_held = hold && (queue_count == 2'd1);
  wire queue_ready = (queue_count != 2'd0) && !head_held
                     && !(aborting && queue_kind[read_ptr] == BEAT_EST);
  wire direct_ready = (queue_count == 2'd0) && stage3_write && !stage3_hold;
  wire load = out_free && queue_ready;
  wire bypass = out_free && direct_ready;
  wire push = stage3_write && !bypass;
  wire out_take = out_free && (queue_ready || direct_ready);

  wire [2:0] slot_est = {queue_kind[2] == BEAT_EST, queue_kind[1] == BEAT_EST, queue_kind[0] == BEAT_EST};
  wire [2:0] slot_kept = used_slots(read_ptr, queue_count) & ~slot_est;
  wire [1:0] keep = {1'b0, slot_kept[0]} + {1'b0, slot_kept[1]} + {1'b0, slot_kept[2]};

  wire [1:0] base_ptr = aborting ? advance(read_ptr, keep) : write_ptr;
  wire [1:0] base_count = aborting ? keep : queue_count;

  always @(posedge clk) begin
    if (rst) begin
      read_ptr <= 2'd0;
      write_ptr <= 2'd0;
      queue_count <= 2'd0;
      hold <= 1'b0;
      confirm_timer <= 2'd0;
    end else begin
      read_ptr <= advance(read_ptr, {1'b0, load});
      write_ptr <= advance(base_ptr, {1'b0, push});
      queue_count <= base_count - {1'b0, load} + {1'b0, push};

      if (aborting)
        hold <= 1'b0;
      else if (push && stage3_hold)
        hold <= 1'b1;
      else if (confirm)
        hold <= 1'b0;

      if (push && stage3_hold)
        confirm_timer <= CONFIRM;
      else if (confirm_timer != 2'd0)
        confirm_timer <= confirm_timer - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (stage3_write) begin
      queue_data[base_ptr] <= stage3_data;
      queue_kind[base_ptr] <= s3_kind;
      queue_last[base_ptr] <= s3_last;
    end
  end

  always @(posedge clk) begin
    if (rst)
      m_axis_tvalid <= 1'b0;
    else if (out_take)
      m_axis_tvalid <= 1'b1;
    else if (pop)
      m_axis_tvalid <= 1'b0;
  end

  always @(posedge clk) begin
    if (out_take) begin
      if (queue_count != 2'd0) begin
        m_axis_tdata <= queue_data[read_ptr];
        m_axis_tuser <= queue_kind[read_ptr];
      end else begin
        m_axis_tdata <= stage3_data;
        m_axis_tuser <= s3_kind;
      end
    end
  end

  // TLAST is a control output: known from reset on
  always @(posedge clk) begin
    if (rst)
      m_axis_tlast <= 1'b0;
    else if (out_take)
      m_axis_tlast <= (queue_count != 2'd0) ? queue_last[read_ptr] : s3_last;
  end

  // EVENTS
  assign ev_report_done = report_done;

  always @(posedge clk) begin
    if (rst) begin
      report_done <= 1'b0;
      report_trailer <= 1'b0;
      ev_abort <= 1'b0;
    end else begin
      report_done <= pop && m_axis_tlast;
      report_trailer <= pop && m_axis_tlast && (m_axis_tuser == BEAT_TRAILER);
      ev_abort <= aborting || (state == IDLE && head_valid && armed && head_aborted);
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (used <= CREDITS) else $error("mad_report: more beats in flight than credits");
      assert (!(stage3_write && base_count == 2'd3)) else $error("mad_report: queue overflow");
      assert (!(state == DRAIN && !s1_valid && !s2_valid && user_mask == 16'd0)) else $error("mad_report: accepted users missing");
    end
  end

endmodule
