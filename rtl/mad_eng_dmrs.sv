// DMRS sign bits of one occasion, regenerated from the seed and kept in word order.
module mad_eng_dmrs (
  input  wire        clk,
  input  wire        rst,
  input  wire        load,
  input  wire [15:0] seed,
  input  wire        step,
  input  wire        symbol,
  output wire [1:0]  sign,            // {b, a} of the word being issued
  output wire        busy
);

  // Symbol 0 and symbol 1 are two rings of 48 sign pairs. A word of symbol l
  // takes the pair at the head of ring l and rotates it, so every run of 12
  // words in a PRB advances one ring by 12 and a whole group brings both rings
  // back to subcarrier 0.
  reg [95:0] ring0;
  reg [95:0] ring1;
  reg [15:0] state;
  reg [6:0]  count;
  reg        filling;

  // LFSR, two steps a cycle
  wire       feedback0 = state[0] ^ state[2] ^ state[3] ^ state[5];
  wire       feedback1 = state[1] ^ state[3] ^ state[4] ^ state[6];
  wire [1:0] fresh = {state[1], state[0]};

  always @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      count   <= 7'd0;
      state   <= 16'd1;
    end else if (load) begin
      filling <= 1'b1;
      count   <= 7'd0;
      state   <= (seed == 16'd0) ? 16'd1 : seed;
    end else if (filling) begin
      state <= {feedback1, feedback0, state[15:2]};
      count <= count + 7'd1;
      if (count == 7'd95)
        filling <= 1'b0;
    end
  end

  // RINGS
  wire fill0 = filling & ~count[6] & (count[5:4] != 2'b11);
  wire fill1 = filling & ~fill0;

  always @(posedge clk) begin
    if (fill0)
      ring0 <= {fresh, ring0[95:2]};
    else if (step & ~symbol)
      ring0 <= {ring0[1:0], ring0[95:2]};
  end

  always @(posedge clk) begin
    if (fill1)
      ring1 <= {fresh, ring1[95:2]};
    else if (step & symbol)
      ring1 <= {ring1[1:0], ring1[95:2]};
  end

  assign sign = symbol ? ring1[1:0] : ring0[1:0];
  assign busy = filling;

endmodule
