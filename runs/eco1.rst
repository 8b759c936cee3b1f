Run eco-1: element mask ECO on release 1.0
==========================================

Eco-1 is the first run of the element mask ECO (release 1.1) from release 1.0's final database. ``make eco``,
``make eco-signoff-run``, ``make eco-checks`` and ``make eco-views`` ran on a working tree at commit ``9bad500``
with 8 threads, in the build folder of release 1.0's release run, whose final database has route-4's MD5 sum and
whose stage stamps all matched the commit, so that no stage of release 1.0 ran again. It is not a run from a clean
checkout.

Patch
-----

``eco/cones.py`` compared netlists of the frozen and the patched RTL taken before technology mapping, where
unchanged RTL keeps its structure (``build/eco/logs/eco_cones.log``)::

    cones: 509 endpoints are new and 293 differ in structure
    cones: 209 of them proved equal, 84 differ or were not proved in time
    cones: 245 flip-flops, clock gates or macros and 15 outputs changed
    cones: 1514 logic cells and 176 registers to add, 84 endpoints to reconnect

The SAT run on the miter gave a counterexample for each of the 84 and timed out on none
(``build/eco/miter/miter.log``). The 245 changed registers are the 176 new ones (MASK_LOW and MASK_HIGH, their START
shadow, the solver's registered present pairs, bits 16 to 31 of the register port's write data and bits 17 to 31
of both read data registers), the sequencer's read data, and the solver's registers behind the issue decision
(cursor, ``looked``, the update tags, the sweep clock, the bank and estimate read enables and addresses), which
now read the registered present pairs. Comparing the mapped netlists instead flagged almost every endpoint, since
ABC maps unchanged logic differently after any change.

``eco/patch.tcl`` then copied the changed registers' cones from the ECO's synthesized netlist into release 1.0's
final database (``build/eco/src/build/flow/reports/eco_patch.txt``): 1,690 cells (176 registers as SDFH scan
flip-flops), 69 endpoints of unchanged registers moved onto new logic, 335 cells removed because they drove nothing
afterwards, and 268 routed nets unrouted.

Placement, clocks and scan
--------------------------

``eco/place.tcl`` placed the 1,690 cells with every other cell locked and moved none of them. Of the 176 new
registers, 11 hang on existing leaves of their trees (at most 4 on one leaf); the other 165 sit behind 12 new sister
buffers of their leaves' drivers, fed from the leaves' parent nets: 10 on the sequencer's register gate, one on
``reg_clk`` and one on the free-running branch. The new registers' scan enable comes from the nearest net of the
scan enable tree through 30 buffers. Each new register enters a scan chain just ahead of the nearest register behind
the same clock gate, so chain 7 grows from 867 to 1,024 registers, chain 5 from 866 to 870 and chain 9 (``reg_clk``)
from 25 to 40, and no chain gains a crossing between clock gates. The repair of the new logic alone inserted 87 buffers and resized 5 cells, and found
no setup or hold violation on placement parasitics.

Routing
-------

The first route kept every old wire and, after 45 minutes and five passes (3,157 markers after the first), ended
with no marker, but 1,820 nets that the patch and placement stages had created had no guides and stayed unrouted, so
``design_is_routed`` failed and nothing was written. The global router's incremental mode routes only nets that were
in the database when its session started, and the disconnect and reconnect that marks an old net does nothing for
such a net. ``eco/route.tcl`` now makes each of them again under its own name inside the session, which the router
takes as new, and stops before detailed routing if any net has neither wires nor guides.

RESULTS_PENDING
