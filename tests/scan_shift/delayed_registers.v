`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R_delayed (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module SDFHx2_ASAP7_75t_R_delayed (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module SDFHx3_ASAP7_75t_R_delayed (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module SDFHx4_ASAP7_75t_R_delayed (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule
