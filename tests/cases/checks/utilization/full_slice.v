// Synthesized netlist at 60% of the core

module full_slice (a, y);
  input a;
  output y;

  memory u_memory (
    .d(a)
  );
  GATE_ASAP7_75t_L gate_0 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_1 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_2 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_3 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_4 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_5 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_6 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_7 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_8 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_9 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_10 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_11 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_12 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_13 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_14 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_15 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_16 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_17 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_18 (
    .A(a)
  );
  GATE_ASAP7_75t_L gate_19 (
    .A(a)
  );
endmodule
