Phase copies
============

The solver's slot phase ``phase`` is a one-hot register of ``PERIOD`` bits (8 at ``SOLVER_PIPES`` 1) that rotates
in every cycle of the solver's clock, and its bits time nearly every load of an update. Sign-off of route-2 read its
worst setup path from one of those bits (route-2 record, Worst paths of each mode and corner)::

    setup/func/SS            0.005835 ns (at least 0), u_solver.phase[3]$_SDFF_PP0_/QN to u_solver.b_word[2][34]$_DFFE_PP_/D

In the synthesized netlist of the frozen RTL (commit ``a7a36fa``, 53,393 cells), ``phase[3]`` reached 895 cell
inputs through 100 buffers and inverters, up to 15 deep. Counted by the first register that each input leads to,
its loads were ``b_word`` (312 inputs), the imaginary and real numerator sums (149 and 130), the pair products (72),
the multiplier operands and ``a_significance``. The other bits were built alike, with the slot end (``phase[7]``)
11 deep.

Fix
---

Commit ``2d224b1`` adds seven copies of ``phase``, each a register of its own that resets to 1 and rotates exactly as
``phase`` does, and moves each group of loads to one copy. The groups follow the loads that the netlist showed on
each bit.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Loads
   * - ``phase``
     - Slot end (issue and tag shift), the live and slide marks of the tags, the usable-pair, product-window and
       solvable records, the weak-pair check
   * - ``phase_a_word``
     - ``a_word``, ``a_exponent`` and ``a_significance``
   * - ``phase_b_word``
     - ``b_word``, ``b_exponent`` and ``b_significance``
   * - ``phase_operand``
     - Operand select of the multiply pipes and word select of the magnitude unit
   * - ``phase_product``
     - ``pair_product`` and ``common``
   * - ``phase_sum_real``
     - Clear and term select of the real numerator sum
   * - ``phase_sum_imaginary``
     - Clear and term select of the imaginary numerator sum
   * - ``phase_result``
     - Clear of the denominator sum, reciprocal load and hold, quotient load, ``old_estimate``

Yosys merges registers whose inputs are equal (the registered reset copies of the seven core units are one
flip-flop in the netlist), and in a small test a keep attribute on the register's wire did not stop that. Each copy
feeds back on itself, so its inputs never equal those of another copy, and every copy survives synthesis without an
attribute.

A first version, synthesized but not committed, had one copy for both numerator sums and the denominator, which left
its bit 3 at 277 inputs and 11 deep. A copy for the term select alone then took 2 inputs a bit, because synthesis
joins the select with the usable-pair tag before it fans out, so the sums were split by real and imaginary part
instead.

Results
-------

``make synth`` on commit ``261afdc`` (284 s), which holds the copies of ``2d224b1`` and the final form of their
check. The figures count, for each flip-flop of a register, the cell inputs reached through buffers and inverters
from its output, and the buffers and inverters on the way. Synthesis names some flip-flops after a wire that they
drive: ``phase[7]`` is ``u_solver.slot_end``, and bits 0, 1 and 7 of ``phase_result`` are
``u_solver.u_reciprocal.hold``, ``u_solver.u_quotient.load`` and ``u_solver.u_reciprocal.load``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Register
     - Inputs, largest bit
     - Inputs, all bits
     - Buffers and inverters
     - Deepest chain
   * - ``phase`` before
     - 895 (bit 3)
     - 3,182
     - 355
     - 15 (bit 3)
   * - ``phase``
     - 152 (bit 7)
     - 195
     - 24
     - 4
   * - ``phase_a_word``
     - 332 (bit 2)
     - 389
     - 43
     - 4
   * - ``phase_b_word``
     - 334 (bit 3)
     - 391
     - 43
     - 3
   * - ``phase_operand``
     - 234 (bit 6)
     - 1,249
     - 138
     - 6
   * - ``phase_product``
     - 73
     - 302
     - 33
     - 2
   * - ``phase_sum_real``
     - 149 (bit 3)
     - 159
     - 17
     - 8
   * - ``phase_sum_imaginary``
     - 141 (bit 3)
     - 151
     - 16
     - 8
   * - ``phase_result``
     - 163 (bit 7)
     - 411
     - 46
     - 8

All 64 flip-flops of the eight registers are in the netlist. ``build/flow/reports/synth_stat.txt`` reads 53,270
cells against 53,393 before, with 56 more DFFHQNx1 (7,181 against 7,125) and a cell area of 24,484.5 against
24,488.0 um2. The count moves with ABC's choices more than with the 56 flip-flops: ``2d224b1``, the same logic with
the first form of the check, gave 53,502 cells and chains of 8 and 10 on the numerator clears. The bit that set
route-2's worst path (``phase_b_word[3]``) now drives 334 inputs at most 3 deep. The deepest chains left, 8 levels,
are on the sum clears (bit 3 of both numerator copies and bit 7 of ``phase_result``), which have fewer inputs. They
end in the upper bits of the sum adders, and ABC's buffering is timing-driven, so those inputs are likely ones for
which it found slack. No timing report was read to confirm this.

An assertion in the solver checks at every ``clk`` edge after reset that each copy equals ``phase``. It is an
immediate assertion, because Icarus, which runs the four-state reset simulation, does not take a concurrent one, and
it waits while ``reset_q`` is unknown. In a scratch copy of the tree with ``phase_sum_imaginary`` rotating bit 6
into bit 0, ``signoff run --only design,bench`` failed nine of the ten bench runs with::

    [50344000] %Error: solver.sv:173: Assertion failed in lugano_cal_tb.dut.u_solver: solver: a copy of phase differs from phase

The tenth, ``overflow``, aborts its run after three elements, before the solver starts, so no copy rotates there.
With ``phase_operand`` also reset to 2, ``make reset-sim`` in the scratch copy failed with::

    reset_sim: FAIL unparsed simulator line: ERROR: /tmp/wt_rtl_broken/rtl/solver.sv:173: solver: a copy of phase differs from phase

Commit ``2d224b1`` held a concurrent assertion instead. In an earlier form with six copies it failed all ten bench
runs with ``phase_operand`` reset to 2, but Icarus does not compile it, so ``make reset-sim`` failed on that commit
(``sorry: concurrent_assertion_item not supported``) and commit ``261afdc`` replaced it.

On commit ``261afdc``, ``signoff run signoff/lugano_cal.toml --only lock,design,bench,coverage,mutants
--out build/signoff/rtl -j 4`` read::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  bench        15 of 15 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 490 s

Coverage was 99.2% of lines (1,141 of 1,150) and 96.7% of branches (446 of 461). The mutant check caught 29 of 30
mutants over all modules and 19 of 20 in control logic. Its two survivors are the two in the accumulator slice that
the mutant record describes. The workload run gave 8 cycles per update, as before.

``make unit`` passed, the solver's unit test with bit-exact taps at one, two and three pipes (8.00, 4.00 and 3.00
cycles per update), with the assertion active in each. ``make reset-sim`` passed, with no control output unknown.

Not run
-------

The change has not been through the floorplan, placement, clock tree, routing or sign-off, so its effect on the
route-2 path and on the margins of the README is not measured. Equivalence and gate simulation need the final
netlist of a layout run, and the early sign-off and the floorplan checks a placed database, so none of them was run.
The layout database, the README's layout figures and ``runs/signoff.csv`` remain those of route-2, on the RTL before
this change.
