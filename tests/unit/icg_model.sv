// Simulation models of the ASAP7 kit cells that the RTL instantiates: the
// integrated clock gate ICGx2_ASAP7_75t_L and the tie cells of the metal revision
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // An unknown enable gives no clock edge, so X never clocks the flops behind the gate
  assign GCLK = CLK && (enable_latched === 1'b1);

endmodule

module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
