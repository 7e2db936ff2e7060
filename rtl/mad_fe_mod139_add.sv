// Sum of two residues modulo 139.
module mad_fe_mod139_add (
  input  wire [7:0] a,
  input  wire [7:0] b,
  output wire [7:0] sum
);

  wire [8:0] total;
  wire [7:0] reduced;

  assign total = {1'b0, a} + {1'b0, b};
  assign reduced = total[7:0] - 8'd139;
  assign sum = (total >= 9'd139) ? reduced : total[7:0];

endmodule
