// ============================================================================
// stubs.v  Clock gate and SRAM cells kept as instances for proofs
// ============================================================================

(* blackbox *) module ICGx1_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram7_256x256(output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_64x256(output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in); endmodule
