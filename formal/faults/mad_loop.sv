// Bad input for m95_loop and m100_starts: the loop stays busy after its passes end.
module mad_loop (
  input  wire         clk,
  input  wire         rst,

  input  wire         eng_start,
  input  wire [1:0]   passes_m1,
  input  wire [4:0]   cand_count,
  input  wire [127:0] cand_phase,
  output reg          eng_done,
  output reg  [2:0]   passes_run,

  output reg          res_valid,
  output reg  [3:0]   res_index,
  output reg          res_accept,
  output reg  [2:0]   res_pass,
  output reg  [31:0]  res_energy,

  output reg          busy,
  output reg          init,
  output reg          cmd_valid,
  output reg          cmd_cancel,
  output reg  [3:0]   cmd_index,
  output reg  [7:0]   cmd_phase,
  input  wire         cmd_ready,
  input  wire         engine_idle,
  input  wire         done_valid,
  input  wire [3:0]   done_index,
  input  wire         done_accept,
  input  wire [31:0]  done_energy
);

  localparam IDLE         = 3'd0;
  localparam PREPARE      = 3'd1;
  localparam ESTIMATE     = 3'd2;
  localparam ESTIMATE_END = 3'd3;
  localparam CANCEL       = 3'd4;
  localparam CANCEL_END   = 3'd5;
  localparam FINISHED     = 3'd6;

  reg [2:0]  state;
  reg [2:0]  pass;
  reg [4:0]  walk;
  reg [15:0] accepted;                // accepted in an earlier pass
  reg [15:0] fresh;                   // accepted in this pass

  // CANDIDATE WALK
  wire        walk_end = (walk == cand_count);
  wire [3:0]  walk_index = walk[3:0];
  wire [7:0]  walk_phase = cand_phase[{walk_index, 3'd0} +: 8];
  wire        skip = (state == ESTIMATE) ? accepted[walk_index] : ~fresh[walk_index];

  // The loop also ends when no candidate is left to estimate.
  wire [15:0] present;
  wire        everyone = ((accepted | fresh | ~present) == 16'hffff);

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : g_present
      assign present[c] = (cand_count > c);
    end
  endgenerate

  // PASS LOOP
  always @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      pass       <= 3'd0;
      walk       <= 5'd0;
      accepted   <= 16'd0;
      busy       <= 1'b0;
      init       <= 1'b0;
      cmd_valid  <= 1'b0;
      cmd_cancel <= 1'b0;
      cmd_index  <= 4'd0;
      cmd_phase  <= 8'd0;
      eng_done   <= 1'b0;
      passes_run <= 3'd0;
    end else begin
      init <= 1'b0;
      case (state)
        IDLE: begin
          if (eng_start) begin
            state    <= PREPARE;
            busy     <= 1'b1;
            init     <= 1'b1;
            pass     <= 3'd1;
            accepted <= 16'd0;
          end
        end

        PREPARE: begin
          if (~init & engine_idle) begin
            state <= ESTIMATE;
            walk  <= 5'd0;
          end
        end

        ESTIMATE, CANCEL: begin
          if (cmd_valid) begin
            if (cmd_ready) begin
              cmd_valid <= 1'b0;
              walk      <= walk + 5'd1;
            end
          end else if (walk_end) begin
            state <= (state == ESTIMATE) ? ESTIMATE_END : CANCEL_END;
          end else if (skip) begin
            walk <= walk + 5'd1;
          end else begin
            cmd_valid  <= 1'b1;
            cmd_cancel <= (state == CANCEL);
            cmd_index  <= walk_index;
            cmd_phase  <= walk_phase;
          end
        end

        ESTIMATE_END: begin
          if (engine_idle) begin
            walk <= 5'd0;
            if (fresh == 16'd0) begin
              state      <= FINISHED;
              eng_done   <= 1'b1;
              passes_run <= pass;
            end else begin
              state <= CANCEL;
            end
          end
        end

        CANCEL_END: begin
          if (engine_idle) begin
            walk     <= 5'd0;
            accepted <= accepted | fresh;
            if ((pass == {1'b0, passes_m1} + 3'd1) | everyone) begin
              state      <= FINISHED;
              eng_done   <= 1'b1;
              passes_run <= pass;
            end else begin
              state <= ESTIMATE;
              pass  <= pass + 3'd1;
            end
          end
        end

        FINISHED: begin
          if (~eng_start) begin
            state    <= IDLE;
            eng_done <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // RESULTS
  always @(posedge clk) begin
    if (rst) begin
      fresh <= 16'd0;
    end else if ((state == IDLE) | ((state == CANCEL_END) & engine_idle)) begin
      fresh <= 16'd0;
    end else if (done_valid & done_accept) begin
      fresh[done_index] <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      res_valid  <= 1'b0;
      res_index  <= 4'd0;
      res_accept <= 1'b0;
      res_pass   <= 3'd0;
      res_energy <= 32'd0;
    end else begin
      res_valid <= done_valid;
      if (done_valid) begin
        res_index  <= done_index;
        res_accept <= done_accept;
        res_pass   <= pass;
        res_energy <= done_energy;
      end
    end
  end

endmodule
