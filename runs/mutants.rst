Mutant check
============

``signoff run signoff/lugano_cal.toml --only mutants`` drew 30 mutants over all modules and 20 in control logic and
ran the ten bench runs on each. It passed at ``SOLVER_PIPES`` 2 (360 s) and again at 1 (465 s, commit ``8f4f265``),
with the same three survivors both times::

    survivor 9 (all): rtl/accumulator_slice.sv:127: u_accumulator.u_slice_west.sum_q[18] stuck at 1 in '!sum_q[18]'
    survivor 15 (all): rtl/link_rx.sv:166: bit 0 of the value after 'if (pointer_moved) begin' stuck at 0
    survivor 109 (control): rtl/accumulator_slice.sv:52: bit 0 of a constant inverted in 'if (reset_q) begin'

Survivor 9 is in the saturation at exponent 7, which no input at the pins can reach: a full-scale bin is at most
92,682, and 128 of them stay below 131,071 x 2^7. The accumulator's unit test drives bins beyond full scale and
fails on a wrong saturation value, but it is not a bench of the top, so it does not count here.

Survivor 15 makes the receive link acquire at a distance of 3 or 4 entries instead of 3, which moves the receive
latency by one cycle within the window that the round-trip rule allows. The bench saw the latency only through that
window, so it could not tell the two apart. The bench's ``slip`` run now ends with two partial runs with ``rx_clk``
10 ps after ``clk_core`` and 20 ps of edge jitter from the pilot on, and one lost ``rx_clk`` cycle between them, so
that the two acquisitions start from write pointers of both parities. The link keeps its lock at distances 3 and 4,
as the one-entry tolerance of the specification requires; the mutant acquires at 4, reaches 5 and aborts with SLIP.
A copy of the RTL with the mutation, and a mirror copy that errs on the other parity, each fail that run, and the
real RTL passes. The mutant check then passed again with this survivor killed (333 s, ``-j 6``)::

    PASS  mutants      2 of 2 items passed, 333 s
        note: survivor 9 (all): rtl/accumulator_slice.sv:127: u_accumulator.u_slice_west.sum_q[18] stuck at 1 in '!sum_q[18]', in the logic of u_accumulator.u_slice_west.clamped_q
        note: survivor 109 (control): rtl/accumulator_slice.sv:52: bit 0 of a constant inverted in 'if (reset_q) begin', in the logic of u_accumulator.u_slice_north.read_pending

Survivor 109 sets a slice's read-pending flag during reset, which gives one extra slice clock after the reset ends.
That cycle reloads the capture register, the sums and the exponent from inputs that have not changed since before the
reset ended, and no bank enable, address or write changes, so every register keeps the value it holds. A side-by-side
simulation of the real and the mutated slice, each on its own bank model, found no mismatch over 918,708 cycles,
1,973 resets, 74,601 bins and 96,493 solver reads, while the same harness found 310,580 mismatches on a slice with
its phase reset to 1. The mutant is therefore equivalent at the slice's outputs; no test can kill it. That harness
was a one-off and is not in the repository.

No test was swapped and nothing in the design was changed for any survivor.
