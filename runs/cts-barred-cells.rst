Clock tree with barred gates and new chain ends
===============================================

The frozen RTL (commit eb90df4) rebuilt from synthesis at commit a845887, on 4 threads, with the five
gate families of :doc:`route-pin-access` barred and the chain ends of :doc:`scan-ends`. The first
attempt of the clock-tree stage, at commit 42eaad0, stopped in hold repair (RSZ-3009, see
:doc:`grt-scan-hold`); the figures below are from the second.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run B of :doc:`cts-enables`
     - this run
   * - cells after synthesis
     - 87,716
     - 89,796
   * - cell area after synthesis
     - 39,745 um2
     - 39,969 um2
   * - cells of the five barred families
     - 5,119 (in :doc:`route-pin-access`, RTL 2ccfcf0)
     - 0
   * - setup after detailed placement
     - -3.6 ps, TNS -4.5 ps
     - -4.1 ps, TNS -8.6 ps
   * - area after detailed placement
     - 42,048 um2
     - 42,291 um2

On the placed database the CI checks passed in both modes, the floorplan check passed (SLVT 12.0%
of cells), ``signoff run --early`` gave SIGNOFF PARTIAL with its five early checks passed, and the
scan shift simulation (tb/scan on the detailed placement) gave SCAN PASS on all sixteen chains.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - run B
     - this run
   * - setup after setup repair
     - -5.1 ps, 22 endpoints
     - -113.3 ps, 11 endpoints
   * - setup at the end of the stage
     - -45.5 ps, TNS -1,816 ps
     - -166.3 ps, TNS -566.4 ps
   * - hold at the end of the stage
     - +8.5 ps
     - +10.0 ps
   * - ``clk`` port registers, worst off their mean, SS / FF
     - 59.3 / 38.6 ps
     - 22.1 / 22.5 ps
   * - ``ring_clk`` port registers, SS / FF
     - 21.0 / 11.5 ps
     - 15.2 / 11.0 ps
   * - SRAM clock lead at SS
     - 26.8 to 170.8 ps, mean 65.3 ps
     - 17.1 to 75.9 ps, mean 41.1 ps
   * - hold buffers on the 2,760 SRAM inputs
     - 0
     - 0
   * - scan hold buffers at SI pins; other hold buffers
     - 2,790; 3,781
     - 2,522; 3,807
   * - cell area at the end of the stage
     - 43,332 um2
     - 43,543 um2

The worst path runs from the input port ``p3_req_valid`` into the enable of port 3's request gate::

   Startpoint: p3_req_valid (input port clocked by clk)
   Endpoint: u_port_3.u_request_gate.u_cell
   ...
                  30.3    0.7  694.3 ^ u_slice_1.g_queue[3].u_queue.entry[224]_reg/CLK (SDFHx1_ASAP7_75t_L)
                        500.0 1194.3 ^ input external delay
       1    0.8    9.1   19.3 1234.2 ^ input551/Y (BUFx6f_ASAP7_75t_SL)
       1    0.6   11.1   24.2 1258.4 ^ hold29049/Y (BUFx2_ASAP7_75t_R)
       2    1.7   18.5   29.0 1287.4 ^ hold28549/Y (BUFx2_ASAP7_75t_R)
   ...
                  65.9   21.0 1516.5 ^ u_port_3.u_request_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   ...
                  24.3    0.7 1454.3 ^ u_port_3.u_request_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
                              -166.3   slack (VIOLATED)

The port's budget counts from the reference register's clock (694.3 ps), while the gate is clocked
at 454.3 ps, ahead of its own registers, so the path has 156 ps inside the block, and the request
valid reaches the gate through nine cells, two of them hold buffers past the input buffer (53 ps).
The setup repair of the stage ended at -113.3 ps on this endpoint before hold repair. Run B's five
worst paths of ``clk`` ended at merge unit 3's response tag (-45.5 ps), not here; the difference lies in placement, which the barred families and the
new chain ends both changed. It stays open: the request gate's enable follows an input port in the
same cycle, the pattern that commits ac712f5 and eb90df4 removed from other gates.
