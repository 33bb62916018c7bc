// Partition netlist made for the SLVT share check: three SLVT cells of four
module pre_bank (a);
  input a;
  wire n0, n1, n2;
  BUFx2_ASAP7_75t_SL u_buffer0 (.A(a), .Y(n0));
  BUFx2_ASAP7_75t_SL u_buffer1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buffer2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inverter (.A(n2));
endmodule
