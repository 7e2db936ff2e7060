// mad_detector that writes every candidate into row 0, a fault for m96_writes.
module mad_detector (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire [1:0]  roots_m1,
  input  wire [7:0]  ncs,
  input  wire [7:0]  det_thr,
  input  wire [7:0]  zstep,
  output wire [1:0]  prof_rd_en,
  output wire [7:0]  prof_rd_addr,
  input  wire [63:0] prof_rd_data0,
  input  wire [63:0] prof_rd_data1,
  output reg         cand_wr_en,
  output reg  [3:0]  cand_wr_index,
  output reg  [57:0] cand_wr_data,
  output reg         done,
  output reg  [4:0]  cand_count,
  output reg  [7:0]  overflow
);

  localparam [2:0] ST_IDLE       = 3'd0;
  localparam [2:0] ST_NOISE      = 3'd1;
  localparam [2:0] ST_NOISE_TAIL = 3'd2;
  localparam [2:0] ST_THRESHOLD  = 3'd3;
  localparam [2:0] ST_PEAK       = 3'd4;
  localparam [2:0] ST_PEAK_TAIL  = 3'd5;

  reg  [2:0] state;
  reg  [1:0] root;
  reg  [7:0] lag;
  reg  [2:0] thr_bit;
  reg  [3:1] read_valid;
  reg        zone_end;
  wire       issuing;
  wire       noise_pass;
  wire       peak_pass;
  wire       pipe_empty;

  assign issuing = (state == ST_NOISE) | (state == ST_PEAK);
  assign noise_pass = (state == ST_NOISE) | (state == ST_NOISE_TAIL);
  assign peak_pass = (state == ST_PEAK) | (state == ST_PEAK_TAIL);
  assign pipe_empty = !(|read_valid) & !zone_end;

  // PROFILE READS
  assign prof_rd_en = {2{issuing}} & {root[1], !root[1]};
  assign prof_rd_addr = lag;

  // SEQUENCE
  always @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      root <= 2'd0;
      lag <= 8'd0;
      thr_bit <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_NOISE;
            root <= 2'd0;
            lag <= 8'd0;
          end
        end
        ST_NOISE: begin
          lag <= lag + 8'd1;
          if (lag == 8'd138)
            state <= ST_NOISE_TAIL;
        end
        ST_NOISE_TAIL: begin
          thr_bit <= 3'd7;
          if (pipe_empty)
            state <= ST_THRESHOLD;
        end
        ST_THRESHOLD: begin
          thr_bit <= thr_bit - 3'd1;
          lag <= 8'd0;
          if (thr_bit == 3'd0)
            state <= ST_PEAK;
        end
        ST_PEAK: begin
          lag <= lag + 8'd1;
          if (lag == 8'd138)
            state <= ST_PEAK_TAIL;
        end
        ST_PEAK_TAIL: begin
          lag <= 8'd0;
          if (pipe_empty) begin
            root <= root + 2'd1;
            if (root == roots_m1) begin
              state <= ST_IDLE;
              done <= 1'b1;
            end else begin
              state <= ST_NOISE;
            end
          end
        end
        default: state <= ST_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst)
      read_valid <= 3'd0;
    else
      read_valid <= {read_valid[2:1], issuing};
  end

  // PROFILE ENTRY
  reg  [31:0] power;
  wire [63:0] read_word;

  assign read_word = root[1] ? prof_rd_data1 : prof_rd_data0;

  always @(posedge clk) begin
    if (read_valid[2])
      power <= root[0] ? read_word[63:32] : read_word[31:0];
  end

  // NOISE
  reg [39:0] noise;

  always @(posedge clk) begin
    if (state == ST_NOISE && lag == 8'd0)
      noise <= 40'd0;
    else if (read_valid[3] & noise_pass)
      noise <= noise + {8'd0, power};
  end

  // THRESHOLD
  // One bit of DET_THR per cycle, most significant first.
  reg  [40:0] product;
  wire [36:0] threshold;

  assign threshold = product[40:4];

  always @(posedge clk) begin
    if (state == ST_NOISE_TAIL)
      product <= 41'd0;
    else if (state == ST_THRESHOLD)
      product <= {product[39:0], 1'b0} + (det_thr[thr_bit] ? {8'd0, noise[39:7]} : 41'd0);
  end

  // ZONE PEAKS
  reg  [7:0]  zone_pos;
  reg  [7:0]  zone_last;
  reg  [31:0] peak;
  reg  [7:0]  peak_pos;
  wire        zone_first;
  wire        zone_close;

  assign zone_first = zone_pos == 8'd0;
  assign zone_close = zone_pos == zone_last;

  always @(posedge clk) begin
    if (start)
      zone_last <= ncs - 8'd1;
  end

  always @(posedge clk) begin
    if (state == ST_THRESHOLD) begin
      zone_pos <= 8'd0;
    end else if (read_valid[3] & peak_pass) begin
      zone_pos <= zone_close ? 8'd0 : zone_pos + 8'd1;
      if (zone_first | (power > peak)) begin
        peak <= power;
        peak_pos <= zone_pos;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      zone_end <= 1'b0;
    else
      zone_end <= read_valid[3] & peak_pass & zone_close;
  end

  // CANDIDATES
  // zone_phase is zg ZSTEP mod 139, with zg counting whole zones over all roots.
  reg  [7:0] zone;
  reg  [7:0] zone_phase;
  wire [7:0] zone_phase_next;
  wire [7:0] phase;
  wire       detect;

  assign detect = zone_end & ({5'd0, peak} > threshold);

  mad_fe_mod139_add u_phase_add (
    .a   (zone_phase),
    .b   (peak_pos),
    .sum (phase)
  );

  mad_fe_mod139_add u_zone_add (
    .a   (zone_phase),
    .b   (zstep),
    .sum (zone_phase_next)
  );

  always @(posedge clk) begin
    if (rst) begin
      cand_wr_en <= 1'b0;
      cand_count <= 5'd0;
      overflow <= 8'd0;
      zone <= 8'd0;
      zone_phase <= 8'd0;
    end else begin
      cand_wr_en <= detect & !cand_count[4];
      if (start) begin
        cand_count <= 5'd0;
        overflow <= 8'd0;
        zone_phase <= 8'd0;
      end
      if (state == ST_THRESHOLD)
        zone <= 8'd0;
      if (zone_end) begin
        zone <= zone + 8'd1;
        zone_phase <= zone_phase_next;
      end
      if (detect & !cand_count[4])
        cand_count <= cand_count + 5'd1;
      if (detect & cand_count[4] & (overflow != 8'hFF))
        overflow <= overflow + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (detect) begin
      cand_wr_index <= 4'd0;  // FAULT
      cand_wr_data <= {phase, peak, root, peak_pos, zone};
    end
  end

endmodule
