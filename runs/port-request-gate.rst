Port request gate enabled by the ready register
===============================================

Reason
------

After the clock tree of :doc:`cts-barred-cells` the worst setup path ran from the input port
``p3_req_valid`` into the enable of port 3's request gate (``u_port_3.u_request_gate.u_cell/ENA``)::

                      500.0 1194.3 ^ input external delay
     1    0.8    9.1   19.3 1234.2 ^ input551/Y (BUFx6f_ASAP7_75t_SL)
     1    0.6   11.1   24.2 1258.4 ^ hold29049/Y (BUFx2_ASAP7_75t_R)
     2    1.7   18.5   29.0 1287.4 ^ hold28549/Y (BUFx2_ASAP7_75t_R)
     ...
                65.9   21.0 1516.5 ^ u_port_3.u_request_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                24.3    0.7 1454.3 ^ u_port_3.u_request_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
                      -74.1 1350.2   library setup time
                            -166.3   slack (VIOLATED)

The gate's clock pin is 240 ps ahead of the reference register and its enable setup is 74.1 ps, so
of the port budget of 500 ps only 156 ps remained inside the block. Global route with repair left the
same path at -129.8 ps (:doc:`grt-scan-hold`): no repair can move an input port closer to a gate.

Change
------

``lpm_port`` clocked its request register through a gate enabled by ``accept = req_valid &&
req_ready``. The gate is now enabled by ``req_ready``, a register, and the request register loads
when ``req_valid`` is high. Under the gate ``req_valid`` equals ``accept``, so the register takes the
same values in the same cycles; the input port now reaches only register inputs. This is the pattern
by which commits ac712f5 and eb90df4 took other late signals off gate enables
(:doc:`cts-enables`), which missed this one because it was not yet among the worst paths.

Bench and function checks on the new RTL (``make ci-function``): lock, design, bench (16 of 16
items), coverage and mutants passed.

Runs
----

The new RTL (commit 21345dd) through the flow of commit 08ec281 on 4 threads, in a build folder of
its own, against the frozen RTL (commit eb90df4) on the same flow:

.. list-table::
   :header-rows: 1

   * - figure
     - RTL eb90df4
     - this change
   * - cells after synthesis
     - 89,796
     - 92,034
   * - cell area after synthesis
     - 39,969 um2
     - 40,211 um2
   * - setup after the clock tree
     - -166.3 ps, TNS -566.4 ps
     - -71.3 ps, TNS -2,154.6 ps
   * - hold after the clock tree
     - +10.0 ps
     - +9.0 ps
   * - setup at global route, before repair
     - -306.2 ps, TNS -31,966.6 ps
     - -318.4 ps, TNS -18,290.0 ps
   * - setup at global route, after repair
     - -129.8 ps, TNS -881.7 ps
     - -79.3 ps, TNS -989.6 ps
   * - hold at global route, after repair
     - +4.3 ps
     - +1.8 ps
   * - area at global route
     - 43,582 um2
     - 43,782 um2
   * - ``clk`` port registers, worst off their mean at global route, SS / FF
     - 24.5 / 27.0 ps
     - 39.8 / 26.3 ps
   * - SRAM clock lead at global route
     - 29.1 to 120.2 ps, mean 60.6 ps
     - 26.1 to 105.0 ps, mean 53.3 ps
   * - hold buffers on SRAM inputs at global route
     - 0
     - 2

After the clock tree the worst path came from ``p2_req_valid`` through a hold buffer (BUFx2) that
drove 23 loads in 112.7 ps into a merge unit's ``entry_from_bin`` register (-71.3 ps); the new load
enable gives ``req_valid`` about 140 more loads, and hold repair put its buffer ahead of all of them.
After repair at global route no input port leads: the worst path runs inside slice 1, from a probe
queue's read pointer to ``slice_result[214]_reg`` (-79.3 ps), and its last stage is a BUFx24 into
67.9 fF with 177.9 ps of wire delay and 534 ps of slew at the register, a wire across the block from
slice 1 to the result register. ``p3_rsp_ready`` into merge unit 3's response registers follows at
-33.3 ps.

Open
----

- The ``clk`` port registers spread 39.8 ps from their mean at the slow corner, over the 30 ps of the
  specification; the same flow gave 24.5 ps on the frozen RTL, so the tree's trim of early registers
  does not hold the spread against a changed placement.
- Two hold buffers stand on SRAM inputs.
- The first routing pass on RTL eb90df4 was lost at fill (:doc:`route-first-pass`); the route stage
  runs again on this change's global-route database.
