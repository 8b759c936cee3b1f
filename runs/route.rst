Routing runs
============

Global route (route-1)
----------------------

Global routing of the committed tree (tree-3 in the clock tree record) on M2 to M7, with the platform's 0.25 layer
adjustment, ended with no overflow and light use of every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              833907        161074           19.32%             0 /  0 /  0
    M3             1037463        189286           18.25%             0 /  0 /  0
    M4              844002         63073            7.47%             0 /  0 /  0
    M5              964982         38505            3.99%             0 /  0 /  0
    M6              902605         88015            9.75%             0 /  0 /  0
    M7              825680           446            0.05%             0 /  0 /  0
    Total          5408639        540399            9.99%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 408193 um

After repair on the global routes' parasitics, the worst clk_core register path had +4.1 ps at SS
(``u_solver.b_word[1][0]$_DFFE_PP_/D``), and hold at FF was met with the 10 ps repair margin on every register
path. The only negative figures in that session are the transmit lanes (-93 ps setup and hold), which are the
two-corner artifact described in the clock tree record and are judged one corner at a time.

The first global route spent over 20 minutes in ``check_antennas`` on the global wires. The kit's LEFs carry no
antenna rule and no diode cell (``GRT-0246 No diode with LEF class CORE ANTENNACELL found``), so repair has nothing
to insert and the check has no ratio to hold; the flow leaves ``check_antennas`` to sign-off.

Detailed route (route-1)
------------------------

Pin access took about 8 minutes. The first iteration ended with 17,508 markers, mostly end-of-line keep-out,
shorts and rechecks on M2 and M3 at the cells' pins::

    [INFO DRT-0199]   Number of violations = 17508.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    EOL                  0    845      0    167      0     53      0      7      0      2      0
    Metal Spacing       63    380      0   1018      0     32      0     31      0    265      0
    Recheck             14   3357      0   2112      0    393      0     25      0     14      0
    Short                0   1481     44   1302      2     40      9     32      3     32      0
    eolKeepOut           0   4827      0    534      0    219      0     36      0     24      0
    [INFO DRT-0267] cpu time = 04:28:32, elapsed time = 00:36:45, memory = 22539.13 (MB), peak = 23931.71 (MB)

The markers then fell to 3,119, 2,497, 144 and 48 over the next four iterations, and four (end-of-line and spacing on
M5 between the VSS grid and the ``scan_in[8]`` and ``scan_out[3]`` pin wires at the south edge) stayed for eight
iterations until the seventeenth cleared them::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:13:05, elapsed time = 02:08:38, memory = 23294.20 (MB), peak = 25540.18 (MB)
    Design area 25825 um^2 53% utilization.

Most of the first iteration's markers sit on M2 and M3 at the cells' pins, where the grid's stacks from every M2
rail to every M7 strap also pass; a sparser M7 strap pitch would free those tracks and is the first change for the
next pass.

Final database (route-1)
------------------------

The final stage filled the rows with decap and filler cells of all three flavors (the first try with LVT fill alone
stopped with ``DPL-0050 No fillers found for RVTN``), wrote the database, netlist and DEF, extracted the wires with
the platform's rules and reported, with both corners in one session::

    worst slack max -21.29
    tns max -125.34
    worst slack min -48.83
    tns min -1980.64

Setup misses only on the transmit lanes, the two-corner artifact. Hold misses at FF after extraction on the
macros' inputs and on scan inputs::

    u_tap_table.u_macro/ce_in (fakeram7_2048x39)  184.70  135.88  -48.83 (VIOLATED)
    u_accumulator.u_slice_south.sum_q[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  147.48  115.82  -31.66 (VIOLATED)
    u_bank_e.u_macro/addr_in[9] (fakeram7_2048x39)  184.39  153.91  -30.48 (VIOLATED)
    u_tap_port.final_addr[7]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  142.74  116.96  -25.78 (VIOLATED)

The repair at global route held a 10 ps margin, which the extracted wires and the macros' 10% derate used up. These
are for a scripted hold ECO on the routed database in the next pass.
