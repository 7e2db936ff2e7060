module sram_enable_tb;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  // The second wrapper stays unreset with unknown enables while the first
  // one runs, which shows that each instance keeps its own reset record
  sram_enable_run #(.WIDTH(128), .NAME("sram_256x128"), .UNKNOWN_WRITE(0)) run_256x128 (.clk(clk));
  sram_enable_run #(.WIDTH(64),  .NAME("sram_256x64"),  .UNKNOWN_WRITE(1)) run_256x64  (.clk(clk));

  initial begin
    run_256x128.run();
    run_256x64.run();
    $display("sram_enable_tb done");
    $finish;
  end

  initial begin
    #100000;
    $display("sram_enable_tb time-out");
    $finish;
  end

endmodule

module sram_enable_run #(
  parameter WIDTH         = 128,
  parameter NAME          = "sram_256x128",
  parameter UNKNOWN_WRITE = 0             // 1 makes wr_en the unknown enable
) (
  input wire clk
);

  localparam WORDS = 4;

  reg              rst = 1'b0;
  reg              rd_en;
  reg  [7:0]       rd_addr;
  reg              wr_en;
  reg  [7:0]       wr_addr;
  reg  [WIDTH-1:0] wr_data;
  wire [WIDTH-1:0] rd_data;

  reg  [7:0]       address [0:WORDS-1];
  reg  [WIDTH-1:0] data [0:WORDS-1];
  integer          seed = WIDTH;
  integer          i;
  integer          j;

  // DUT
  generate
    if (WIDTH == 128) begin : g_sram
      sram_256x128 u_sram (
        .clk     (clk),
        .rst     (rst),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_data (rd_data)
      );
    end else begin : g_sram
      sram_256x64 u_sram (
        .clk     (clk),
        .rst     (rst),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_data (rd_data)
      );
    end
  endgenerate

  // Inputs change and phases start on falling edges, ahead of the rising edge
  // at which the wrapper samples, so that a message belongs to the last phase
  // printed
  task phase(input string label);
    $display("PHASE %0s %0s", NAME, label);
  endtask

  task idle(input integer cycles);
    begin
      rd_en = 1'b0;
      wr_en = 1'b0;
      repeat (cycles) @(negedge clk);
    end
  endtask

  task run;
    begin
      // BEFORE RESET
      phase("before-reset");
      rd_en   = 1'bx;
      wr_en   = 1'bx;
      rd_addr = 8'hxx;
      wr_addr = 8'hxx;
      wr_data = {WIDTH{1'bx}};
      repeat (4) @(negedge clk);

      // RESET
      // The enables stay unknown up to the first edge with rst high, where the
      // owning unit's reset clears them
      phase("reset");
      rst = 1'b1;
      @(negedge clk);
      idle(1);
      rst = 1'b0;
      idle(2);

      // CLEAN TRAFFIC
      phase("traffic");
      address[0] = 8'h00;
      address[1] = 8'h5a;
      address[2] = 8'ha5;
      address[3] = 8'hff;
      // Odd words are the complements of even ones, to drive every bit both ways
      for (i = 0; i < WORDS; i = i + 2) begin
        for (j = 0; j < WIDTH; j = j + 32)
          data[i][j +: 32] = $random(seed);
        data[i+1] = ~data[i];
      end

      for (i = 0; i < WORDS; i = i + 1) begin
        wr_en   = 1'b1;
        wr_addr = address[i];
        wr_data = data[i];
        @(negedge clk);
      end
      wr_en = 1'b0;

      // Read data is checked two cycles after its address
      for (i = 0; i < WORDS + 2; i = i + 1) begin
        if (i >= 2 && rd_data !== data[i-2])
          $display("DATA %0s address %h read %h expected %h", NAME, address[i-2], rd_data, data[i-2]);
        rd_en   = i < WORDS;
        rd_addr = i < WORDS ? address[i] : 8'h00;
        @(negedge clk);
      end
      idle(2);

      // UNKNOWN ENABLE
      phase("unknown-enable");
      if (UNKNOWN_WRITE)
        wr_en = 1'bx;
      else
        rd_en = 1'bx;
      @(negedge clk);

      // A late message lands in the idle phase, so each expected one is held
      // to its own edge
      phase("idle");
      idle(2);

      // READ WITH WRITE
      phase("read-with-write");
      rd_en   = 1'b1;
      rd_addr = address[1];
      wr_en   = 1'b1;
      wr_addr = address[2];
      @(negedge clk);

      // QUIET TAIL
      phase("after");
      idle(3);
    end
  endtask

endmodule
