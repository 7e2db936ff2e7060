// Bad input for m100_reads: every command walks four groups, whatever the occasion has.
module mad_engine (
  input  wire         clk,
  input  wire         rst,

  input  wire         init,
  input  wire [15:0]  seed,
  input  wire [1:0]   groups_m1,
  input  wire [31:0]  act_thr,

  input  wire         cmd_valid,
  input  wire         cmd_cancel,
  input  wire [3:0]   cmd_index,
  input  wire [7:0]   cmd_phase,
  output wire         cmd_ready,
  output wire         idle,

  output wire         done_valid,
  output wire [3:0]   done_index,
  output wire         done_accept,
  output wire [31:0]  done_energy,

  output wire         res_rd_en,
  output wire         res_rd_macro,
  output wire [7:0]   res_rd_row,
  input  wire [127:0] res_rd_data0,
  input  wire [127:0] res_rd_data1,
  output wire         res_wr_en,
  output wire         res_wr_macro,
  output wire [7:0]   res_wr_row,
  output wire [127:0] res_wr_data,

  output wire         est_rd_en,
  output wire         est_rd_mem,
  output wire [7:0]   est_rd_row,
  input  wire [63:0]  est_rd_data0,
  input  wire [63:0]  est_rd_data1,
  output wire         est_wr_en,
  output wire         est_wr_mem,
  output wire [7:0]   est_wr_row,
  output wire [63:0]  est_wr_data
);

  // DMRS SIGNS
  wire       fire;
  wire [1:0] sign;
  wire       dmrs_busy;
  reg  [4:0] pos;                     // word within the PRB run, 0 to 23

  mad_eng_dmrs u_dmrs (
    .clk    (clk),
    .rst    (rst),
    .load   (init),
    .seed   (seed),
    .step   (fire),
    .symbol (pos >= 5'd12),
    .sign   (sign),
    .busy   (dmrs_busy)
  );

  // WORD ISSUE
  // Words go out in residual order, one at most every other cycle. The phase
  // index k*t mod 139 steps by t per word and restarts at each symbol and PRB.
  reg        run;
  reg        cancel;
  reg [3:0]  cand;
  reg [7:0]  phase;
  reg [8:0]  word;
  reg [1:0]  prb;
  reg [1:0]  group;
  reg [7:0]  kt;
  reg [7:0]  kt_prb;                  // k*t at the first subcarrier of the PRB
  reg [7:0]  kt_next;                 // k*t at the first subcarrier of the next PRB

  wire [8:0] kt_sum = {1'b0, kt} + {1'b0, phase};
  wire [8:0] kt_wrap = kt_sum - 9'd139;
  wire [7:0] kt_step = kt_wrap[8] ? kt_sum[7:0] : kt_wrap[7:0];
  wire       last_prb = (prb == 2'd3) & (group == 2'd3);

  reg        issue_valid;
  reg        issue_macro;
  reg [7:0]  issue_row;
  reg [7:0]  issue_kt;
  reg [1:0]  issue_sign;
  reg        issue_first;
  reg        issue_last;

  reg        slot3_valid;
  reg        slot3_pair;
  reg        slot3_macro;
  wire       prefetch_busy;

  // A cancel write lands one cycle after its pair-1 slot leaves the lanes.
  // The clash is decided a cycle ahead from slot 2 and the next word parity,
  // because fire enables most of the issue flops.
  reg        write_clash;
  reg        at_first;                // pos is 0
  wire       accept;
  wire       wait_prefetch = cancel & at_first & prefetch_busy;

  assign fire = run & ~issue_valid & ~write_clash & ~wait_prefetch;
  assign cmd_ready = ~run & ~dmrs_busy & ~init;
  assign accept = cmd_valid & cmd_ready;

  reg        slot2_valid;
  reg        slot2_pair;
  reg        slot2_macro;

  wire cancel_next = accept ? cmd_cancel : cancel;
  wire parity_next = ~accept & (word[0] ^ fire);

  always @(posedge clk) begin
    if (rst)
      write_clash <= 1'b0;
    else
      write_clash <= cancel_next & slot2_valid & slot2_pair & (slot2_macro == parity_next);
  end

  always @(posedge clk) begin
    if (rst) begin
      run    <= 1'b0;
      cancel <= 1'b0;
    end else if (accept) begin
      run    <= 1'b1;
      cancel <= cmd_cancel;
    end else if (fire & (pos == 5'd23) & last_prb) begin
      run <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (accept)
      at_first <= 1'b1;
    else if (fire)
      at_first <= (pos == 5'd23);
  end

  always @(posedge clk) begin
    if (accept) begin
      cand   <= cmd_index;
      phase  <= cmd_phase;
      word   <= 9'd0;
      pos    <= 5'd0;
      prb    <= 2'd0;
      group  <= 2'd0;
      kt     <= 8'd0;
      kt_prb <= 8'd0;
    end else if (fire) begin
      word <= word + 9'd1;
      if (pos == 5'd11) begin
        pos     <= 5'd12;
        kt      <= kt_prb;
        kt_next <= kt_step;
      end else if (pos == 5'd23) begin
        pos <= 5'd0;
        prb <= prb + 2'd1;
        if (prb == 2'd3) begin
          group  <= group + 2'd1;
          kt     <= 8'd0;
          kt_prb <= 8'd0;
        end else begin
          kt     <= kt_next;
          kt_prb <= kt_next;
        end
      end else begin
        pos <= pos + 5'd1;
        kt  <= kt_step;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= fire;
  end

  always @(posedge clk) begin
    if (fire) begin
      issue_macro <= word[0];
      issue_row   <= word[8:1];
      issue_kt    <= kt;
      issue_sign  <= sign;
      issue_first <= at_first;
      issue_last  <= (pos == 5'd23);
    end
  end

  // Tags of the PRB run for the scaler, taken with its last word
  reg [3:0] tag_cand;
  reg [1:0] tag_group;
  reg [1:0] tag_prb;
  reg       tag_last;

  always @(posedge clk) begin
    if (fire & (pos == 5'd23)) begin
      tag_cand  <= cand;
      tag_group <= group;
      tag_prb   <= prb;
      tag_last  <= last_prb;
    end
  end

  assign res_rd_en    = issue_valid;
  assign res_rd_macro = issue_macro;
  assign res_rd_row   = issue_row;

  // REFERENCE
  wire signed [11:0] cos_value;
  wire signed [11:0] sin_value;

  mad_sine_rom u_sine (
    .index     (issue_kt),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  reg               ref_valid;
  reg signed [11:0] ref_cos;
  reg signed [11:0] ref_sin;
  reg [1:0]         ref_sign;
  reg               ref_first;
  reg               ref_last;
  reg               ref_macro;
  reg [7:0]         ref_row;

  always @(posedge clk) begin
    if (issue_valid) begin
      ref_cos   <= cos_value;
      ref_sin   <= sin_value;
      ref_sign  <= issue_sign;
      ref_first <= issue_first;
      ref_last  <= issue_last;
      ref_macro <= issue_macro;
      ref_row   <= issue_row;
    end
  end

  reg       held_valid;
  reg       held_first;
  reg       held_last;
  reg       held_macro;
  reg [7:0] held_row;
  reg       late_valid;

  always @(posedge clk) begin
    if (ref_valid) begin
      held_first <= ref_first;
      held_last  <= ref_last;
      held_macro <= ref_macro;
      held_row   <= ref_row;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ref_valid  <= 1'b0;
      held_valid <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      ref_valid  <= issue_valid;
      held_valid <= ref_valid;
      late_valid <= held_valid;
    end
  end

  // LANE FACTOR
  // The factor is f = W q for cancellation and conj(W q) for estimation, with
  // f_re = cos qa - sin qb in both. The other two Gauss terms, (f_im - f_re) / 2
  // and (f_re + f_im) / 2, are always +-cos or +-sin, so they need no adder,
  // only a choice and a sign that the Booth coder takes.
  wire [11:0]        cos_a = ref_cos ^ {12{ref_sign[0]}};
  wire [11:0]        sin_b = ref_sin ^ {12{~ref_sign[1]}};
  wire [11:0]        factor_re = cos_a + sin_b + {10'd0, ref_sign[0] & ~ref_sign[1], ref_sign[0] ^ ~ref_sign[1]};
  wire               same = (ref_sign[0] == ref_sign[1]);
  wire               pick_sin = (same == cancel);
  wire [11:0]        dif_value = pick_sin ? ref_sin : ref_cos;
  wire [11:0]        sum_value = pick_sin ? ref_cos : ref_sin;
  wire               dif_negate = same ? (ref_sign[0] ^ ~cancel) : ref_sign[1];
  wire               sum_negate = ref_sign[0] ^ (same & ~cancel);
  wire [17:0]        code_re;
  wire [17:0]        code_dif;
  wire [17:0]        code_sum;

  mad_eng_booth_code u_code_re  (.value(factor_re), .negate(1'b0),       .digits(code_re));
  mad_eng_booth_code u_code_dif (.value(dif_value), .negate(dif_negate), .digits(code_dif));
  mad_eng_booth_code u_code_sum (.value(sum_value), .negate(sum_negate), .digits(code_sum));

  // Cancellation takes the lane operands one cycle earlier than estimation,
  // because its residual read lands after the multiply has started. The loads
  // are decoded a cycle ahead because they enable every operand flop, and
  // cancel only changes while the pipeline is empty.
  wire next_load0 = cancel ? issue_valid : ref_valid;
  reg  load0;
  reg  load1;
  reg  load_any;

  always @(posedge clk) begin
    if (rst) begin
      load0    <= 1'b0;
      load1    <= 1'b0;
      load_any <= 1'b0;
    end else begin
      load0    <= next_load0;
      load1    <= cancel ? ref_valid : held_valid;
      load_any <= cancel ? (issue_valid | ref_valid) : (ref_valid | held_valid);
    end
  end

  reg [17:0] digits_re;
  reg [17:0] digits_dif;
  reg [17:0] digits_sum;

  always @(posedge clk) begin
    if (load0) begin
      digits_re  <= code_re;
      digits_dif <= code_dif;
      digits_sum <= code_sum;
    end
  end

  // LANE SLOTS
  reg [127:0] h_now;                  // estimates of the run being cancelled
  wire [127:0] h_next;

  // Operand pick, one-hot {read 1, read 0, estimate} by {odd, even} half,
  // decoded with the loads.
  wire       next_macro = ref_valid ? ref_macro : held_macro;
  reg  [5:0] x_pick;

  always @(posedge clk) begin
    x_pick[0] <= cancel & next_load0;
    x_pick[1] <= cancel & ~next_load0;
    x_pick[2] <= ~cancel & ~next_macro & next_load0;
    x_pick[3] <= ~cancel & ~next_macro & ~next_load0;
    x_pick[4] <= ~cancel & next_macro & next_load0;
    x_pick[5] <= ~cancel & next_macro & ~next_load0;
  end

  wire [31:0] x_lane0 = ({32{x_pick[0]}} & h_now[31:0]) | ({32{x_pick[1]}} & h_now[63:32]) |
                        ({32{x_pick[2]}} & res_rd_data0[31:0]) | ({32{x_pick[3]}} & res_rd_data0[63:32]) |
                        ({32{x_pick[4]}} & res_rd_data1[31:0]) | ({32{x_pick[5]}} & res_rd_data1[63:32]);
  wire [31:0] x_lane1 = ({32{x_pick[0]}} & h_now[95:64]) | ({32{x_pick[1]}} & h_now[127:96]) |
                        ({32{x_pick[2]}} & res_rd_data0[95:64]) | ({32{x_pick[3]}} & res_rd_data0[127:96]) |
                        ({32{x_pick[4]}} & res_rd_data1[95:64]) | ({32{x_pick[5]}} & res_rd_data1[127:96]);

  reg       slot1_valid;
  reg       slot1_pair;
  reg       slot1_first;
  reg       slot1_last;
  reg       slot1_macro;
  reg [7:0] slot1_row;
  reg       slot2_first;
  reg       slot2_last;
  reg [7:0] slot2_row;
  reg       slot3_last;
  reg [7:0] slot3_row;

  always @(posedge clk) begin
    if (rst) begin
      slot1_valid <= 1'b0;
      slot2_valid <= 1'b0;
      slot3_valid <= 1'b0;
    end else begin
      slot1_valid <= load_any;
      slot2_valid <= slot1_valid;
      slot3_valid <= slot2_valid;
    end
  end

  always @(posedge clk) begin
    if (load0) begin
      slot1_pair  <= 1'b0;
      slot1_first <= cancel ? ref_first : held_first;
      slot1_last  <= cancel ? ref_last : held_last;
      slot1_macro <= cancel ? ref_macro : held_macro;
      slot1_row   <= cancel ? ref_row : held_row;
    end else if (load1) begin
      slot1_pair  <= 1'b1;
      slot1_first <= held_first;
      slot1_last  <= held_last;
      slot1_macro <= held_macro;
      slot1_row   <= held_row;
    end
    slot2_pair  <= slot1_pair;
    slot2_first <= slot1_first;
    slot2_last  <= slot1_last;
    slot2_macro <= slot1_macro;
    slot2_row   <= slot1_row;
    slot3_pair  <= slot2_pair;
    slot3_last  <= slot2_last;
    slot3_macro <= slot2_macro;
    slot3_row   <= slot2_row;
  end

  // LANES
  // The residual word lands in the slot 3 cycle, so its four-way pick is
  // decoded from slot 2 to keep the select off the read data path.
  reg [3:0] y_pick;                   // one-hot {macro, pair}

  always @(posedge clk) begin
    y_pick[0] <= ~slot2_macro & ~slot2_pair;
    y_pick[1] <= ~slot2_macro & slot2_pair;
    y_pick[2] <= slot2_macro & ~slot2_pair;
    y_pick[3] <= slot2_macro & slot2_pair;
  end

  wire [31:0]  y_lane0 = ({32{y_pick[0]}} & res_rd_data0[31:0]) | ({32{y_pick[1]}} & res_rd_data0[63:32]) |
                         ({32{y_pick[2]}} & res_rd_data1[31:0]) | ({32{y_pick[3]}} & res_rd_data1[63:32]);
  wire [31:0]  y_lane1 = ({32{y_pick[0]}} & res_rd_data0[95:64]) | ({32{y_pick[1]}} & res_rd_data0[127:96]) |
                         ({32{y_pick[2]}} & res_rd_data1[95:64]) | ({32{y_pick[3]}} & res_rd_data1[127:96]);
  wire [49:0]  lane0_acc0;
  wire [49:0]  lane0_acc1;
  wire [49:0]  lane1_acc0;
  wire [49:0]  lane1_acc1;
  wire [63:0]  lane0_word;
  wire [63:0]  lane1_word;

  mad_eng_lane u_lane0 (
    .clk        (clk),
    .x_load     (load_any),
    .x_in       (x_lane0),
    .digits_re  (digits_re),
    .digits_dif (digits_dif),
    .digits_sum (digits_sum),
    .cancel     (cancel),
    .slot_valid (slot3_valid),
    .slot_pair  (slot3_pair),
    .ahead_pair (slot2_pair),
    .ahead_first (slot2_first),
    .y_in       (y_lane0),
    .acc0       (lane0_acc0),
    .acc1       (lane0_acc1),
    .word_out   (lane0_word)
  );

  mad_eng_lane u_lane1 (
    .clk        (clk),
    .x_load     (load_any),
    .x_in       (x_lane1),
    .digits_re  (digits_re),
    .digits_dif (digits_dif),
    .digits_sum (digits_sum),
    .cancel     (cancel),
    .slot_valid (slot3_valid),
    .slot_pair  (slot3_pair),
    .ahead_pair (slot2_pair),
    .ahead_first (slot2_first),
    .y_in       (y_lane1),
    .acc0       (lane1_acc0),
    .acc1       (lane1_acc1),
    .word_out   (lane1_word)
  );

  // CANCEL WRITE
  reg       write_valid;
  reg       write_macro;
  reg [7:0] write_row;

  always @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= cancel & slot3_valid & slot3_pair;
  end

  always @(posedge clk) begin
    if (slot3_valid & slot3_pair) begin
      write_macro <= slot3_macro;
      write_row   <= slot3_row;
    end
  end

  assign res_wr_en    = write_valid;
  assign res_wr_macro = write_macro;
  assign res_wr_row   = write_row;
  assign res_wr_data  = {lane1_word, lane0_word};

  // The write-back must stay exactly six cycles behind its read, which puts it
  // in the read slot of the word three ahead, on the other macro.
  reg [8:0] read_trace [1:6];
  reg [6:1] read_trace_valid;

  always @(posedge clk) begin
    if (rst)
      read_trace_valid <= 6'd0;
    else
      read_trace_valid <= {read_trace_valid[5:1], cancel & issue_valid};
    read_trace[1] <= {issue_macro, issue_row};
    read_trace[2] <= read_trace[1];
    read_trace[3] <= read_trace[2];
    read_trace[4] <= read_trace[3];
    read_trace[5] <= read_trace[4];
    read_trace[6] <= read_trace[5];
  end

  always @(posedge clk) begin
    if (!rst && (write_valid || read_trace_valid[6]))
      assert (write_valid && read_trace_valid[6] && read_trace[6] == {write_macro, write_row})
        else $error("mad_engine: residual write-back is not six cycles after its read");
  end

  // ESTIMATE PREFETCH
  // The four estimates of the next PRB run are read while the current run is
  // cancelled, and move to h_now with the first word of that run.
  reg       prefetch_active;
  reg [1:0] prefetch_stream;
  reg [1:0] prefetch_group;
  reg [1:0] prefetch_prb;
  reg       land1_valid;
  reg       land2_valid;
  reg [1:0] land1_stream;
  reg [1:0] land2_stream;
  reg [1:0] land1_prb;
  reg [1:0] land2_prb;

  wire first_fire = fire & cancel & at_first;

  always @(posedge clk) begin
    if (rst) begin
      prefetch_active <= 1'b0;
    end else if (accept & cmd_cancel) begin
      prefetch_active <= 1'b1;
      prefetch_stream <= 2'd0;
      prefetch_group  <= 2'd0;
      prefetch_prb    <= 2'd0;
    end else if (first_fire & ~last_prb) begin
      prefetch_active <= 1'b1;
      prefetch_stream <= 2'd0;
      prefetch_group  <= (prb == 2'd3) ? group + 2'd1 : group;
      prefetch_prb    <= prb + 2'd1;
    end else if (prefetch_active) begin
      prefetch_stream <= prefetch_stream + 2'd1;
      if (prefetch_stream == 2'd3)
        prefetch_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      land1_valid <= 1'b0;
      land2_valid <= 1'b0;
    end else begin
      land1_valid <= prefetch_active;
      land2_valid <= land1_valid;
    end
    land1_stream <= prefetch_stream;
    land2_stream <= land1_stream;
    land1_prb    <= prefetch_prb;
    land2_prb    <= land1_prb;
  end

  assign prefetch_busy = prefetch_active | land1_valid | land2_valid;
  assign est_rd_en  = prefetch_active;
  assign est_rd_mem = prefetch_prb[1];
  assign est_rd_row = {cand, prefetch_group, prefetch_stream};

  wire [63:0] land_word = land2_prb[1] ? est_rd_data1 : est_rd_data0;
  wire [31:0] land_data = land2_prb[0] ? land_word[63:32] : land_word[31:0];

  // The last word of the previous run still takes its pair-1 operand in the
  // cycle of this copy, so the copy waits for the issue cycle of the new run.
  reg copy_now;

  always @(posedge clk) begin
    if (rst)
      copy_now <= 1'b0;
    else
      copy_now <= first_fire;
  end

  always @(posedge clk) begin
    if (copy_now)
      h_now <= h_next;
  end

  // SCALING, ESTIMATES AND ENERGY
  reg  final_valid;
  reg  final_pair;
  wire scale_busy;

  always @(posedge clk) begin
    if (rst)
      final_valid <= 1'b0;
    else
      final_valid <= ~cancel & slot3_valid & slot3_last;
    final_pair <= slot3_pair;
  end

  mad_eng_scale u_scale (
    .clk         (clk),
    .rst         (rst),
    .final_valid (final_valid),
    .final_pair  (final_pair),
    .lane0_acc0  (lane0_acc0),
    .lane0_acc1  (lane0_acc1),
    .lane1_acc0  (lane1_acc0),
    .lane1_acc1  (lane1_acc1),
    .tag_cand    (tag_cand),
    .tag_group   (tag_group),
    .tag_prb     (tag_prb),
    .tag_last    (tag_last),
    .act_thr     (act_thr),
    .land_valid  (land2_valid),
    .land_stream (land2_stream),
    .land_data   (land_data),
    .stored      (h_next),
    .est_wr_en   (est_wr_en),
    .est_wr_mem  (est_wr_mem),
    .est_wr_row  (est_wr_row),
    .est_wr_data (est_wr_data),
    .done_valid  (done_valid),
    .done_index  (done_index),
    .done_accept (done_accept),
    .done_energy (done_energy),
    .busy        (scale_busy)
  );

  assign idle = ~run & ~init & ~cmd_valid & ~dmrs_busy & ~issue_valid & ~ref_valid & ~held_valid &
                ~late_valid & ~slot1_valid & ~slot2_valid & ~slot3_valid & ~write_valid &
                ~prefetch_busy & ~scale_busy;

endmodule
