// Bad input for m95_sections: a DMRS section is stored while the residual memories are owned.
module mad_ingress (
  input  wire         clk,
  input  wire         rst,

  input  wire [95:0]  s_axis_tdata,
  input  wire [2:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  input  wire [31:0]  cfg_occ,
  input  wire [31:0]  cfg_roots,
  input  wire [31:0]  cfg_dmrs,
  input  wire [31:0]  cfg_act_thr,

  input  wire         re_free,
  input  wire         res_free,
  input  wire         msg_ready,

  output wire         ev_prach_start,
  output wire         ev_prach_done,
  output wire         ev_prach_error,
  output wire         ev_dmrs_stored,
  output wire         ev_dmrs_dropped,
  output wire         ev_dmrs_done,
  output wire         ev_dmrs_error,
  output wire         ev_stray,
  output wire         idle,

  output wire [1:0]   snap_groups_m1,
  output wire [1:0]   snap_roots_m1,
  output wire [1:0]   snap_passes_m1,
  output wire         snap_dmrs_en,
  output wire [7:0]   snap_ncs,
  output wire [7:0]   snap_det_thr,
  output wire [31:0]  snap_roots,
  output wire [15:0]  snap_seed,
  output wire [7:0]   snap_zstep,
  output wire [31:0]  snap_act_thr,

  output reg          re_wr_en,
  output reg  [1:0]   re_wr_group,
  output reg  [7:0]   re_wr_addr,
  output wire [95:0]  re_wr_data,
  output reg          res_wr_en,
  output reg  [8:0]   res_wr_addr,
  output wire [127:0] res_wr_data
);

  localparam [1:0] SECTION_PRACH = 2'd0;
  localparam [1:0] SECTION_DMRS  = 2'd1;
  localparam [1:0] SECTION_DROP  = 2'd2;

  // PORT REGISTER
  // Loaded every cycle without decoding. A beat offered but not taken is still on the
  // port in the next cycle, so its copy here decides whether it may be taken then.
  reg [95:0] beat_data;
  reg [2:0]  beat_user;
  reg        beat_last;
  reg        beat_offered;
  reg        beat_taken;

  always @(posedge clk) begin
    beat_data    <= s_axis_tdata;
    beat_user    <= s_axis_tuser;
    beat_last    <= s_axis_tlast;
    beat_offered <= s_axis_tvalid;
    beat_taken   <= s_axis_tvalid & s_axis_tready;
  end

  wire       beat_dmrs  = beat_user[0];
  wire [1:0] beat_group = beat_user[2:1];

  // CONFIGURATION COPIES
  // Reserved register bits are copied along and left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  reg [31:0] occ_copy;
  reg [31:0] dmrs_copy;
  /* verilator lint_on UNUSEDSIGNAL */
  reg [31:0] roots_copy;
  reg [31:0] act_thr_copy;

  always @(posedge clk) begin
    occ_copy     <= cfg_occ;
    roots_copy   <= cfg_roots;
    dmrs_copy    <= cfg_dmrs;
    act_thr_copy <= cfg_act_thr;
  end

  // SNAPSHOT
  // A beat is decoded one cycle after its handshake, when the copies hold the register
  // values of the handshake cycle. The snapshot is taken from them as they stand.
  function automatic [7:0] fold139(input [7:0] value);
    fold139 = (value >= 8'd139) ? value - 8'd139 : value;
  endfunction

  wire [7:0]  ncs_raw  = occ_copy[23:16];
  wire [15:0] seed_raw = dmrs_copy[15:0];

  assign snap_groups_m1 = occ_copy[1:0];
  assign snap_roots_m1  = occ_copy[3:2];
  assign snap_passes_m1 = occ_copy[5:4];
  assign snap_dmrs_en   = occ_copy[8];
  assign snap_ncs       = (ncs_raw == 8'd0 || ncs_raw > 8'd139) ? 8'd139 : ncs_raw;
  assign snap_det_thr   = occ_copy[31:24];
  assign snap_roots     = {fold139(roots_copy[31:24]), fold139(roots_copy[23:16]),
                           fold139(roots_copy[15:8]), fold139(roots_copy[7:0])};
  assign snap_seed      = (seed_raw == 16'd0) ? 16'd1 : seed_raw;
  assign snap_zstep     = fold139(dmrs_copy[23:16]);
  assign snap_act_thr   = act_thr_copy;

  // PARSER STATE
  reg        open;           // a section is open and the next beat continues it
  reg [1:0]  section;
  reg        storing;        // residual writes of the open DMRS section go ahead
  reg        dmrs_expected;  // the latest occasion waits for its DMRS section
  reg [1:0]  occ_groups_m1;
  reg        occ_dmrs_en;
  reg [1:0]  group;
  reg [7:0]  subcarrier;     // PRACH k
  reg [1:0]  prb;            // DMRS b
  reg [3:0]  tone;           // DMRS k - 12b
  reg        symbol;         // DMRS l

  // Counters are zero whenever no section is open, so a first beat expects group 0 and no tlast.
  wire prach_last = (group == occ_groups_m1) & (subcarrier == 8'd138);
  wire dmrs_last  = (group == occ_groups_m1) & symbol & (prb == 2'd3) & (tone == 4'd11);
  wire at_last    = (section == SECTION_DMRS) ? dmrs_last : prach_last;
  wire shape_ok   = (beat_group == group) & (beat_last == at_last);

  // BEAT CLASSES
  wire taken       = beat_taken & ~rst;
  wire first       = taken & ~open;
  wire cont        = taken & open;
  wire prach_first = first & ~beat_dmrs;
  wire dmrs_first  = first & beat_dmrs & dmrs_expected;
  wire stray_first = first & beat_dmrs & ~dmrs_expected;
  wire prach_cont  = cont & (section == SECTION_PRACH);
  wire dmrs_cont   = cont & (section == SECTION_DMRS);
  wire prach_good  = (prach_first | prach_cont & ~beat_dmrs) & shape_ok;
  wire dmrs_good   = (dmrs_first | dmrs_cont & beat_dmrs) & shape_ok;
  wire store_ok    = msg_ready;

  // EVENTS
  assign ev_prach_start  = prach_first;
  assign ev_prach_done   = prach_good & at_last;
  assign ev_prach_error  = (prach_first | prach_cont) & ~prach_good;
  assign ev_dmrs_stored  = dmrs_first & store_ok;
  assign ev_dmrs_dropped = dmrs_first & ~store_ok;
  assign ev_dmrs_done    = dmrs_good & at_last;
  assign ev_dmrs_error   = (prach_first & dmrs_expected) | ((dmrs_first | dmrs_cont) & ~dmrs_good);
  assign ev_stray        = stray_first;

  // STATE UPDATE
  always @(posedge clk) begin
    if (rst) begin
      open          <= 1'b0;
      section       <= SECTION_DROP;
      storing       <= 1'b0;
      dmrs_expected <= 1'b0;
      group         <= 2'd0;
      subcarrier    <= 8'd0;
      prb           <= 2'd0;
      tone          <= 4'd0;
      symbol        <= 1'b0;
    end else begin
      if (dmrs_first)
        storing <= store_ok;
      else
        storing <= storing & msg_ready;

      if (taken) begin
        open <= ~beat_last;

        if (prach_good)
          section <= SECTION_PRACH;
        else if (dmrs_good)
          section <= SECTION_DMRS;
        else
          section <= SECTION_DROP;

        if (first)
          dmrs_expected <= 1'b0;
        else if (ev_prach_done)
          dmrs_expected <= occ_dmrs_en;

        if (beat_last) begin
          group      <= 2'd0;
          subcarrier <= 8'd0;
          prb        <= 2'd0;
          tone       <= 4'd0;
          symbol     <= 1'b0;
        end else if (prach_good) begin
          if (subcarrier == 8'd138) begin
            subcarrier <= 8'd0;
            group      <= group + 2'd1;
          end else begin
            subcarrier <= subcarrier + 8'd1;
          end
        end else if (dmrs_good) begin
          if (tone == 4'd11) begin
            tone <= 4'd0;
            prb  <= prb + 2'd1;
            if (prb == 2'd3) begin
              symbol <= ~symbol;
              if (symbol)
                group <= group + 2'd1;
            end
          end else begin
            tone <= tone + 4'd1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (prach_first) begin
      occ_groups_m1 <= snap_groups_m1;
      occ_dmrs_en   <= snap_dmrs_en;
    end
  end

  // The wait was judged at the handshake a cycle earlier. This holds while occasion
  // control lowers re_free only in the cycle after ev_prach_start.
  always @(posedge clk)
    assert (rst || !prach_first || re_free) else $error("mad_ingress: PRACH section started while RE memories busy");

  // MEMORY WRITES
  reg [95:0] write_data;

  wire [8:0] residual_word = {1'b0, group, 6'd0} + {2'd0, group, 5'd0} + {3'd0, prb, 4'd0} + {4'd0, prb, 3'd0}
                           + (symbol ? 9'd12 : 9'd0) + {5'd0, tone};

  always @(posedge clk) begin
    if (rst) begin
      re_wr_en  <= 1'b0;
      res_wr_en <= 1'b0;
    end else begin
      re_wr_en  <= prach_good;
      res_wr_en <= dmrs_good & (dmrs_first ? store_ok : storing & msg_ready);
    end
    write_data  <= beat_data;
    re_wr_group <= group;
    re_wr_addr  <= subcarrier;
    res_wr_addr <= residual_word;
  end

  assign re_wr_data = write_data;

  // Residual words, inputs shifted left by four
  for (genvar slot = 0; slot < 4; slot++) begin : g_residual_slot
    assign res_wr_data[32*slot +: 16]      = {write_data[24*slot +: 12], 4'd0};
    assign res_wr_data[32*slot + 16 +: 16] = {write_data[24*slot + 12 +: 12], 4'd0};
  end

  // READY
  // A beat after tlast is held off one cycle so that its kind is known before it is taken.
  wire open_next = beat_taken ? ~beat_last : open;
  wire held      = beat_offered & ~beat_taken;
  wire first_ok  = beat_dmrs ? (~dmrs_expected | ~msg_ready | res_free) : re_free;

  assign s_axis_tready = ~rst & (open_next | held & first_ok);

  assign idle = ~open & ~beat_taken & ~re_wr_en & ~res_wr_en;

endmodule
