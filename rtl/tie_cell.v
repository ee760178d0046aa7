// Constant bit held by a kit tie cell, so that a metal-only change can set it.
module tie_cell #(
  parameter VALUE = 0
) (
  output value
);

  generate
    if (VALUE) begin : gen_high
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (value)
      );
    end else begin : gen_low
      TIELOx1_ASAP7_75t_R u_tie (
        .L (value)
      );
    end
  endgenerate

endmodule
