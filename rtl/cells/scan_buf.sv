// Buffer that marks a scan chain end for stitching in layout
module scan_buf (
  input  logic d,
  output logic q
);

  (* dont_touch = "true" *)
  sg13g2_buf_1 u_cell (
    .A (d),
    .X (q)
  );

endmodule
