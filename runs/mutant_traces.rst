Surviving mutants and their port traces
=======================================

The mutant draw of run rel-i catches 25 of 30 mutants over all modules
against a bar of 26, and 18 of 20 in control logic against 14. It is the only
sign-off item open. The five survivors of the draw over all modules and the
two of the control draw were each worked through in the RTL, and none of them
can be caught by a test that also passes on the netlist (the specification's
verification section gives the reason for each).

What sign-off does with them
----------------------------

The command replaces a survivor when a proof shows that it changes no output,
and sets one aside when it shows only after a clock gate's test pin rises.
Four of the five survivors fall in those classes. On this block neither step
finishes. The mutants check of rel-i notes:

.. code-block:: text

   survivors were not tried for differences that no output uses: the design is too large
   25 of 30 caught (0 others proved equivalent)

Each proof runs on a miter of the flattened block, which Yosys reduces from
about 843,000 cells, and ABC stops at a fixed CPU limit:

.. code-block:: text

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof8.blif; strash; miter proof.aig; ...'

The log of the proof for survivor 8 is empty. The command's help says that
``patience`` multiplies every tool's time-out. A scratch clone of commit
``9cd0ec5`` (the RTL of rel-i) with ``patience = 32`` in place of the
project's 4 ran ``signoff run --only mutants -j 4`` in 488 s. All 50 of its
proof commands kept the same limit, and the verdict did not change:

.. code-block:: text

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof0.blif; strash; miter proof.aig; ...'
   note: survivors were not tried for differences that no output uses: the design is too large
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The pending row therefore starts with ``tool:``, and an own check stands in.

Own check
---------

``make mutant_traces`` (``tests/mutants/compare_traces.py`` with
``tests/mutants/trace_top.sv``) builds the testbench with Verilator on the
mutated RTL that the sign-off run wrote, with the kit cell models of
``tests/cells/``. For every survivor, a caught control mutant and the
unmutated RTL, it runs all twelve bench runs from a start of all ones and
from a random start, and prints each output port when it changes, sampled on
every falling edge of ``clk_smp`` and ``clk_mac``. Two views are traced:

- The defined view leaves out what the interface document gives no value:
  ``mac_report_data`` while ``mac_report_valid`` is low, ``east_tap_data``
  and ``east_tap_last`` while ``east_tap_valid`` is low, ``east_data`` in the
  first 100 cycles after ``rst_smp_n`` while ``east_valid`` is low, every port
  before the first reset of all three domains, and every port from a shift
  edge until all three resets have acted again. Its Tap sets, Reports and
  Test ports sections now state the first two rules and the last one.
- The raw view keeps every port in every cycle from time zero.

A survivor fails the check when its defined view differs from the unmutated
RTL's, and the check fails when the control mutant's defined view does not
differ.

Results on the draw of rel-i
----------------------------

.. code-block:: text

   survivor 8: ... u_result_hold.lag_data[3781] stuck at 1 ...
     every port equal in every cycle of 24 runs
   survivor 12: ... u_grant_unit.head_valid stuck at 1 in 'head_pop && head_valid' ...
     differs only where the interface gives no value, in 12 of 24 runs; the first:
       +test=workload +seed=1 from ones: line 22: unmutated 'TRACE 3000 mac_report_data ffffffffffffffff',
       mutant 'TRACE 3000 mac_report_data ffff0000000004ff'
   survivor 17: rtl/solver_weight.sv:157: u_solver.weight_unit.scale inverted
     every port equal in every cycle of 24 runs
   survivor 19: ... u_correlator_bank.reset stuck at 0 ... stage_valid
     every port equal in every cycle of 24 runs
   survivor 20: ... test_enable stuck at 0 at pin SE of u_result_hold.lag[0].held.field_hold[0].field_gate.gate_cell
     differs only where the interface gives no value, in 2 of 24 runs; the first:
       +test=reset_edge +seed=10 from ones: line 23022: unmutated 'TRACE 11576000 east_tap_data fff000fff000...',
       mutant 'TRACE 11576000 mac_report_data 4ad3000000000049'
   survivor 90: ... ring_link.cleared stuck at 0 ...
     every port equal in every cycle of 24 runs
   survivor 108: ... '!waiting' stuck at 1 in '!head_valid && !waiting' ...
     every port equal in every cycle of 24 runs
   control 0: rtl/solver.sv:301: u_solver.window[0].load_rep2 stuck at 0
     a defined port value differs
   mutant traces: PASS

Survivor 12 differs at 3 ns, before the first reset, and survivor 20 only in
the run with the capture test (``reset_edge``), after its shift edges, where
the mutant's ``east_tap_data`` keeps a value that the unmutated RTL changes
while ``east_tap_valid`` is low. The check was seen to fail on a bad input:
with the caught mutant 1 judged as a survivor (``--survivors 1``), it printed
"a defined port value differs" and ``mutant traces: FAIL``.

.. list-table:: Mutant draw, run rel-i
   :header-rows: 1

   * - item
     - sign-off
     - own check
   * - draw over all modules
     - 25 of 30 against 26, open
     - no survivor changes a defined port value (5 survivors)
   * - control draw
     - 18 of 20 against 14, pass
     - no survivor changes a defined port value (2 survivors)

Results on the draw of rel-k
----------------------------

Run rel-k's sign-off, on the repaired RTL of commit ``706901f``, drew the same
seven survivors and the same control mutant, and ``make mutant_traces`` on its
mutated RTL printed the same verdict for each of them as on rel-i's draw
(survivor 12 in 12 of 24 runs and survivor 20 in 2, only where the interface
gives no value, the others equal in every cycle), and ``mutant traces: PASS``.
The twelve runs now include the solve end sweep in ``reset_smp`` and the held
grant in ``backpressure``.

Not covered
-----------

The traces are simulations of the twelve bench runs, not proofs. Survivors 8
and 19 rest for every input on the arguments in the specification and the
bench, and no formal check of them has been run. The check reads the mutated
RTL of the sign-off run that it is given, so it judges that run's draw only.
