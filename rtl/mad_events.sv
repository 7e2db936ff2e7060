// Core-side event stretching for the register port, and the event counters.
module mad_events (
  input  wire        clk,
  input  wire        rst,
  input  wire        ev_report_done,
  input  wire        ev_overflow,
  input  wire        ev_section_error,
  input  wire        ev_abort,
  output reg         evs_report_done,
  output reg         evs_overflow,
  output reg         evs_section_error,
  output reg         evs_abort,
  output reg  [15:0] cnt_section_errors,
  output reg  [15:0] cnt_overflows,
  output reg  [31:0] cnt_occasions
);

  // STRETCH TO TWO CYCLES
  reg report_done_q;
  reg overflow_q;
  reg section_error_q;
  reg abort_q;

  always @(posedge clk) begin
    if (rst) begin
      report_done_q     <= 1'b0;
      overflow_q        <= 1'b0;
      section_error_q   <= 1'b0;
      abort_q           <= 1'b0;
      evs_report_done   <= 1'b0;
      evs_overflow      <= 1'b0;
      evs_section_error <= 1'b0;
      evs_abort         <= 1'b0;
    end else begin
      report_done_q     <= ev_report_done;
      overflow_q        <= ev_overflow;
      section_error_q   <= ev_section_error;
      abort_q           <= ev_abort;
      evs_report_done   <= ev_report_done | report_done_q;
      evs_overflow      <= ev_overflow | overflow_q;
      evs_section_error <= ev_section_error | section_error_q;
      evs_abort         <= ev_abort | abort_q;
    end
  end

  // COUNTERS
  // Counting from the delayed copies keeps the adders off the unit inputs.
  always @(posedge clk) begin
    if (rst) begin
      cnt_section_errors <= 16'd0;
      cnt_overflows      <= 16'd0;
      cnt_occasions      <= 32'd0;
    end else begin
      if (section_error_q && cnt_section_errors != 16'hFFFF)
        cnt_section_errors <= cnt_section_errors + 16'd1;
      if (overflow_q && cnt_overflows != 16'hFFFF)
        cnt_overflows <= cnt_overflows + 16'd1;
      if (report_done_q)
        cnt_occasions <= cnt_occasions + 32'd1;
    end
  end

endmodule
