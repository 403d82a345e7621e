`timescale 1ns/1ps

// the synthesized netlist's DFFHQN with a state that the testbench can set
module reference_register (output QN, input D, input CLK);
  reg state;
  always @(posedge CLK) state <= D;
  assign #0.1 QN = ~state;
endmodule
