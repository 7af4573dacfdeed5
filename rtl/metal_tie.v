module metal_tie #(
  parameter VALUE = 0
) (
  output value
);

  // Kept as a cell of its own, so that the layout can turn the value by
  // moving the net to a spare tie cell of the other value.
  generate
    if (VALUE != 0) begin : high
      (* keep *) TIEHIx1_ASAP7_75t_L u_tie (
        .H (value)
      );
    end else begin : low
      (* keep *) TIELOx1_ASAP7_75t_L u_tie (
        .L (value)
      );
    end
  endgenerate

endmodule
