// Metal revision field of CAPABILITY, one kit tie cell a bit.
// Synthesis would fold a constant into the read mux, where a metal-only change
// could not reach it. The flow keeps these cells (dont_touch) and places a free
// tie-high beside them.
module metal_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] value
);

  for (genvar index = 0; index < 4; index++) begin : field
    if (VALUE[index]) begin : high
      (* keep *) TIEHIx1_ASAP7_75t_L tie (
        .H(value[index])
      );
    end else begin : low
      (* keep *) TIELOx1_ASAP7_75t_L tie (
        .L(value[index])
      );
    end
  end

endmodule
