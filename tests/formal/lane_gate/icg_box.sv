(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);
endmodule
