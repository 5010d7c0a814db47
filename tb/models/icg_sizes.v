// Models of the clock gates that the tree stage may size to (flow/trim.tcl, size_clock_gates), for the scan
// shift simulation of the final netlist. Every size behaves as ICGx1_ASAP7_75t_R (tb/models), whose latch
// read_liberty leaves out: the enable, or the test enable, is latched while CLK is low and gates CLK.
`define LPM_ICG_MODEL(NAME) \
module NAME (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latch; \
  always @(*) if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`LPM_ICG_MODEL(ICGx1_ASAP7_75t_L)
`LPM_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`LPM_ICG_MODEL(ICGx2_ASAP7_75t_L)
`LPM_ICG_MODEL(ICGx2_ASAP7_75t_R)
`LPM_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`LPM_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`LPM_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`LPM_ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`LPM_ICG_MODEL(ICGx3_ASAP7_75t_L)
`LPM_ICG_MODEL(ICGx3_ASAP7_75t_R)
`LPM_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`LPM_ICG_MODEL(ICGx4_ASAP7_75t_L)
`LPM_ICG_MODEL(ICGx4_ASAP7_75t_R)
`LPM_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`LPM_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`LPM_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`LPM_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`LPM_ICG_MODEL(ICGx5_ASAP7_75t_L)
`LPM_ICG_MODEL(ICGx5_ASAP7_75t_R)
`LPM_ICG_MODEL(ICGx5_ASAP7_75t_SL)
`LPM_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`LPM_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`LPM_ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`LPM_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`LPM_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`LPM_ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`LPM_ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`LPM_ICG_MODEL(ICGx8DC_ASAP7_75t_R)
`LPM_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)

`undef LPM_ICG_MODEL
