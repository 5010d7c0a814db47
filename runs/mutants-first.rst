First mutant run
================

``signoff run signoff/lpm.toml --only lock,design,bench,mutants`` on commit 2ccfcf0 passed every item: the bench
caught at least 26 of 30 mutants drawn over all modules and 14 of 20 in control logic. Seven mutants were set aside
by the tool's rule (idle SRAM pins, unused reads, scan mode) and redrawn. Five survived, all in ``lpm_merge``::

   survivor 29 (all): rtl/lpm_merge.sv:234: 'head_slot[i] & info_seen[i]' stuck at 1, in the logic of u_merge_1.head_info_seen
   survivor 30 (all): rtl/lpm_merge.sv:197: bit 0 of a constant inverted in 'if (reset_q || (depart && head_slot[i])) begin', in the logic of u_merge_2.g_entry[2].entry_ternary_seen
   survivor 99 (control): rtl/lpm_merge.sv:145: 'win == '0' stuck at 1, in the logic of u_merge_0.g_entry[11].ternary_take
   survivor 104 (control): rtl/lpm_merge.sv:201: u_merge_2.g_entry[8].info_here stuck at 1 in 'entry_info_seen || info_here', in the logic of u_merge_2.g_entry[8].entry_info_seen
   survivor 109 (control): rtl/lpm_merge.sv:258: u_merge_2.ternary_valid stuck at 0 in 'ternary_valid && ternary_lookup == head', in the logic of u_merge_2.head_ternary

Survivor 109 delays the response of a lookup with no candidate bin by one cycle. The interface document gave that
latency only as "at most 9", so no test could see it. The latency is now specified as exactly 4 cycles, and the
latency run checks it.

The other four change the merge unit only for orders of arrival that the pipeline never produces:

- Survivors 29 and 104 let an entry complete before its candidate count arrives. The count and the ternary result
  of a lookup reach the merge unit in the same cycle when the lookup moves straight into the issue register. When it
  waits for the issue register, an older lookup of the same port is still there, so the waiting lookup is not at the
  head and cannot complete.
- Survivor 30 leaves the ternary flag of a reused entry set. It matters only if the next lookup in that entry gets its
  candidate count before its ternary result, which never happens, as above.
- Survivor 99 merges a ternary result and a bin result that reach one entry in the same cycle. A ternary result
  arrives in cycle 3 and the first bin result in cycle 7.

These four stay as survivors. The logic behind them guards the merge unit's own ordering rule, and no test of the
block can reach it.

Not run: coverage, which follows in the first full pass.
