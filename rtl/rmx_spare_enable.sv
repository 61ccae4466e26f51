module rmx_spare_enable (
  input  logic reset,
  output logic enable
);

  // left open here; the layout connects the spare clock gates' enables to it
  (* keep *) BUFx2_ASAP7_75t_R u_cell (
    .A (reset),
    .Y (enable)
  );

endmodule
