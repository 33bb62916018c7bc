// Top netlist made for the SLVT share check: mostly SLVT cells around eight partitions
module lancetfish_pre (a, y);
  input a;
  output y;
  wire n0, n1;
  BUFx2_ASAP7_75t_SL u_buffer0 (.A(a), .Y(n0));
  BUFx2_ASAP7_75t_SL u_buffer1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R u_inverter (.A(n1), .Y(y));
  pre_bank u_bank_l0_w0 (.a(a));
  pre_bank u_bank_l0_w1 (.a(a));
  pre_bank u_bank_l1_w0 (.a(a));
  pre_bank u_bank_l1_w1 (.a(a));
  pre_bank u_bank_l2_w0 (.a(a));
  pre_bank u_bank_l2_w1 (.a(a));
  pre_bank u_bank_l3_w0 (.a(a));
  pre_bank u_bank_l3_w1 (.a(a));
endmodule
