==============================
Poteau-QKV Design Review
==============================

1 Findings
==========

The plan was reviewed before design work from the requirements and the plan
alone, and a second set of cases was raised later from the same documents.
Items E1 to E7 come from a review of the error reporting change, which worked
its cases through the specification, the interface and the RTL. Items Q1 to
Q6 come from a review of the saturation status change of release 1.1, made
before its patch from the requirements, the specification, the proposed
register text and the RTL patch, with unit simulations of the changed drain
and configuration logic. Items G1 to G5 come from a review of the plan of
the 1.5 GHz speed grade (Poteau-QKV Block Specification, section 16), made
from the requirements, the plan and the grade's limits, which re-timed the
sign-off tables of release 1.1 at 666 ps by hand and recomputed the port
budgets, the energy base and the macro power. Items P1 to P3 come from a
review of the plan of release 1.3 (Poteau-QKV Block Specification,
section 17), made from the requirements, the plan and the run records of
releases 1.0 to 1.2. Items M1 to M5 come from a review of the plan of ECO 2
and release 1.4 (Poteau-QKV Block Specification, section 18), made from the
requirements, the plan, the locked limits of ECO 2, the interface, the
specification and the RTL of the configuration slave and the core. Items
L1 to L5 come from a review of the plan of release 1.5 (Poteau-QKV Block
Specification, section 19), made from the requirements, the plan, the
locked limits of release 1.5, the RTL, the ECO patches, the clock tree stage,
the constraints and the documents, and the power by instance and activity
by pin of a clean rebuild of release 1.0.
Each finding below gives the failing case, its severity, the fix that the
specification now holds, and the testbench run (``+test=NAME``) or flow run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The shadow was loaded only on the next pass's first column, so the
       last pass of a layer was never drained and the workload hung.
     - High
     - A last-column bit freezes each pass into the shadow on its own last
       column, and the drain starts a fixed count later.
     - ``workload`` completes and prints its figures; the latency check
       covers the last pass of every layer.
   * - R2
     - Vectors went to the idle half and halves swapped at layer end, so
       after reset every layer read the previous layer's vector.
     - High
     - Vector ``k`` is loaded into half ``k mod 2`` and layer ``k`` reads
       half ``k mod 2``.
     - ``review`` (case ``short3``): three layers straight after reset with
       different vectors.
   * - R3
     - The lane's control bits reached the accumulator one stage ahead of
       the product, so a row whose only weight is in column 2,047 summed to 0.
     - Medium
     - The lane delays its control bits by one register. The undelayed valid
       enables the product register.
     - ``review``: single non-zero weight in column 0 and in column 2,047,
       with ``wgt_valid`` bubbles there.
   * - R4
     - Double rounding of value rows (sum 81, multiplier 1, shift 1 gave 2).
     - Medium
     - The requantizer rounds to odd, so the final round half to even is exact.
     - Model unit tests (ties, the 81/1/1 case); ``extremes``.
   * - R5
     - The position advanced before the flagged pass's write-back, so its KV
       words went to the next page.
     - Medium
     - Every pass carries its own position and page entry to the drain and
       the write-back.
     - ``advance``: positions 14 to 16 and 1,022 to 1,025, every KV address
       checked.
   * - R6
     - Toggle handshakes were reset on one side only, which replayed or
       invented table accesses and raised a spurious ``irq``.
     - Medium
     - Both ends of every handshake clear on either reset. An access in
       flight at a core reset ends with SLVERR.
     - ``core_reset`` and ``cfg_reset``, each with an access in the first
       cycle after the reset ends.
   * - R7
     - A core reset in mid-pass misframed the streams.
     - Medium
     - Superseded by S2: the system restarts the streams with the core reset.
     - ``core_reset`` in mid-pass, mid-load, mid-stream and mid-advance.
   * - R8
     - The core read static registers directly, so a configuration reset in
       mid-layer changed the KV addresses of the running layer.
     - Medium
     - The core copies the configuration at each layer's first column.
     - ``cfg_reset`` in mid-layer.
   * - R9
     - A combinational ``wgt_ready`` missed its budget, and a registered one
       accepted a beat on the first edge of reset.
     - Medium
     - The reset is registered once at its port, and the handshake output
       registers take the raw reset in their next state.
     - ``core_reset`` with every source valid; placed timing of the reset
       paths in ``func``.
   * - S1
     - The next token's first layer took its position copy before the
       counter advanced, so its keys went to the previous token's slot.
     - High
     - The position increments at the boundary of the flagged pass. Only the
       table advance waits for the drain.
     - ``advance``: each token's layer follows the flagged pass at once;
       ``lookup``: a second address key inside one layer.
   * - S2
     - After a core reset, weights and vectors could not be realigned, and
       the loader discarded the first vector after power-up.
     - High
     - The system restarts both stream sources and the query receiver with
       ``rst_n``. The first beats after a reset are a layer header and the
       start of vector 0, and nothing is discarded.
     - ``core_reset``: a fresh layer after each reset is correct.
   * - S3
     - After a configuration reset alone, the next layer ran with reset
       values.
     - Medium
     - ``CONTROL.RUN`` is cleared by the configuration reset, and each
       layer's first column waits for it.
     - ``cfg_reset``: no column is consumed until ``RUN`` is set again.
   * - E1
     - A ``wgt_last`` held one beat too long falls on header beat 0 of the
       next layer's first pass. The beat is dropped, and the header is read
       from the next two header beats and a weight beat, whose flag bits can
       be 0. The layer start is missed, two layers share halves and the block
       stops, while the interface promised that the next layer starts as
       usual.
     - High
     - Every framing fault is taken as lost framing. Every output from the
       faulty pass on is undefined until a core reset, the pass before it is
       kept when the fault comes at least 78 edges later, and
       ``STATUS.UNFRAMED`` holds until the core reset. A separate check of
       misread flags was dropped, because its rules could not be made
       complete at low cost.
     - ``framing`` (fault on a header beat); ``errors`` (``FRAME_ERR``,
       recovery by core reset and a correct layer after it, and in its
       ``handover`` section the spacing near the bound)
   * - E2
     - A spurious ``wgt_last`` at column 1,000 leaves the rest of the pass to
       be framed as a new pass whose header is weight bytes. A first flag read
       there makes column 0 wait for a vector that the source sends only after
       this layer's results, so the block hangs before any check at the pass
       end is reached.
     - High
     - As E1. ``FRAME_ERR`` and ``UNFRAMED`` are set at the faulty beat, before
       any wait, and the recovery does not depend on the block reaching a
       pass end.
     - ``errors``
   * - E3
     - A misframed header allocates a spurious address key, so the next real
       key is the third and ``KEY_ERR`` is set together with ``FRAME_ERR``.
       The ``KEY_ERR`` outcome then claimed correct query words and KV data.
     - Medium
     - When ``FRAME_ERR`` or ``UNFRAMED`` is set with another bit, the
       framing outcome applies, and KV entries from the fault's position on
       are undefined in every layer.
     - ``errors``
   * - E4
     - ``RUN`` survives the core reset, so after the documented recovery the
       first layer starts at position 0 before ``POSITION`` and the state are
       written, and it overwrites the KV entries of position 0.
     - Medium
     - The recovery clears ``RUN`` before the core reset and sets it after
       ``POSITION``, the state and ``STATUS`` are written. The specification
       says the same for every core reset.
     - ``errors`` (recovery by core reset and a correct layer after it)
   * - E5
     - A misframed pass with a garbage layer index writes the KV slots of its
       position in an earlier layer. Restarting at the faulty layer leaves
       those slots wrong.
     - Medium
     - KV entries from the fault's position on are undefined in every layer,
       and the recovery restarts the token from layer 0.
     - ``errors``
   * - E6
     - A configuration reset clears ``STATUS`` while the core stays
       misframed. ``STATUS`` then reads clean, and the stopped core raises no
       further event.
     - Low
     - ``STATUS.UNFRAMED`` is a level kept in the core, cleared only by a
       core reset, so it survives a configuration reset.
     - ``errors`` (``UNFRAMED`` after a configuration reset)
   * - E7
     - A short first pass waits in the skid FIFO, so an event edge counted
       from the acceptance of its last beat is wrong.
     - Low
     - The ``FRAME_ERR`` edge T counts from the edge at which the faulty beat
       leaves the port register or the skid FIFO. ``KEY_ERR`` counts from its
       pass boundary, and the ``STATUS`` and ``irq`` edges are given after T.
     - ``errors`` (status and ``irq`` edges)
   * - Q1
     - A configuration reset alone cleared the configuration side's copy of
       the saturation toggle but not the toggle in the drain. With the toggle
       at 1, ``SAT`` was set again at R'+1 with no saturation, a read in the
       first cycle after the reset returned bit 6 set, and ``irq`` rose as
       soon as ``IRQ_ENABLE.SAT`` was written.
     - High
     - Either reset clears the drain's toggle, as it clears the other
       status toggles.
     - ``cfg_reset`` (``SAT`` set and enabled, a configuration reset, a read
       in the first cycle after it, ``irq`` low). It failed on the first patch
       and passes on the fixed one.
   * - Q2
     - Every case of the testbench clips at least one byte, so every run
       would set ``SAT``, and the interface said that a legal stream sets no
       status bit.
     - Medium
     - The model flags every word, each case carries the flags, and the
       testbench compares bit 6 of every ``STATUS`` read with them. The
       interface (section 8.1) says that a legal stream can set ``SAT``.
     - Every run. ``workload`` (``SAT`` clear after a pass that clips
       nothing, set at the end of the layer, whose model flags 9 of its 384
       words)
   * - Q3
     - When words A and B of a group are both flagged, word B has no event of
       its own. A clear that takes effect between the two edges that the
       words would give leaves ``SAT`` clear, although word B saturated.
     - Low
     - The interface (section 8.5) says so: word B's saturation is reported
       with word A's, and a clear after that edge clears both.
     - Wording only. No run clears ``SAT`` in that one-cycle window.
   * - Q4
     - The new detector of the 18-bit clamp repeats a condition that the
       existing saturation select already computes.
     - Low
     - None. The ECO copies each new register's whole cone into the layout,
       so reusing the select would copy the 44-bit shifter behind it. The
       mask form reads the product and the shift directly and is smaller.
     - Equivalence of the ECO netlist with the patched RTL, and the model's
       unit tests of shifts 0 to 31
   * - Q5
     - The twelve new registers are not on a scan chain, and the chains must
       stay within one flop of each other (Poteau-QKV Block Specification,
       section 11).
     - Medium
     - The ECO swaps them to scan flops and stitches them by clock domain.
       The three ``cfg_clk`` registers join chain 0, which hands its last flop
       to chain 6, so the chains hold 1,603 or 1,604 flops.
     - The project's floorplan and scan check and the scan shift simulation
       on the ECO's final netlist
   * - Q6
     - The proposed text left the edges around each reset, the effect of a
       framing fault and the meaning of a clamped ``x`` open.
     - Low
     - The interface (section 8.5) gives the core reset window (edges E-1 to
       E+1), the configuration reset (edge R'), the framing fault and the
       clamp of ``x`` in terms of the round-to-odd value.
     - ``core_reset`` and ``cfg_reset`` (``SAT`` across each reset alone in
       mid-traffic, and a read in the first cycle after it)
   * - G1
     - The one row ``*`` of the locked list of open items matches every
       configuration, so a row such as
       ``poteau_qkv:slack:hold/func/FF`` would pass the lock check and a
       released configuration could end OPEN instead of FAIL.
     - High
     - None. The row keeps the list free while the testbench is locked.
       Every release is judged by ``signoff run --release`` on every
       configuration, which admits no open item, so a row on a released
       configuration stops its release.
     - ``signoff run --release`` of the three configurations of release 1.2
       (run 27)
   * - G2
     - With the list of open items moved to ``tb/pending``, the flow gate
       failed on its missing ``signoff/pending``, and a row of the grade
       such as ``flow_setup_wns_ps`` would have failed release 1.0's gate as
       a met figure that must leave the list.
     - Medium
     - The gate reads ``tb/pending`` and only the rows of its own
       configuration, keyed ``CONFIG/flow_FIGURE``. A row naming no figure
       of the report fails too.
     - CI's gate steps on release 1.0, ECO 1 and the grade, and the gate's
       bad inputs: a stale row, and a miss listed under another
       configuration
   * - G3
     - At 666 ps the failing endpoints of release 1.1 are all local multiply
       and add stages (lane ``product``, ``rotate_low_*``, ``requant_*``,
       ``rotate_high_*``, lane ``accumulator``). The gather into the drain
       keeps more than 80 ps, and a later capture clock has no room, because
       the accumulator's own loop and ``rotate_sum`` are within 1 ps. Moving
       macros or skewing capture registers cannot help.
     - Medium
     - The macro placement of release 1.0 is kept. The levers are, in
       order, synthesis at 666 ps, SLVT on the cones of these endpoints,
       and an earlier clock at the launch registers ``operand_*``,
       ``coefficient_*`` and ``weight_lane``.
     - ``make grade-measure`` on release 1.1 and grade runs 24 and 25, with
       the failing endpoints by class in ``runs/grade_1p5ghz.rst``; the
       floorplan check holds the grade's macros to release 1.0's
   * - G4
     - The worst FF hold paths are scan paths between the launch registers
       of G3 (``weight_lane`` to ``accumulator`` scan input, +9.8 ps). An
       accumulator clock 8.5 ps later and an SLVT pair of flops (about
       6 ps) would take it to about -4.7 ps in both modes.
     - Medium-low
     - A launch register's clock may move earlier by at most its FF hold
       slack less 5 ps. A scan flop turned SLVT is checked for hold in both
       modes. Hold at FF and the hold buffers by class are figures of the
       grade.
     - Sign-off hold slack at FF in ``func`` and ``shift``, and
       ``make hold-buffers`` on the grade's layout (run 26)
   * - G5
     - Wording: the ``cfg_clk`` ports and paths lose 86 ps, not 43; the macro
       power figures feed the power check as well as IR; the floorplan check
       held starting utilization at 63% plus or minus 0.5%, which a grade
       netlist 0.6% larger fails; the workload must run at 666 ps for the
       energy figure.
     - Low
     - The specification (section 16) says so. The floorplan check takes
       the grade's starting utilization from its settings, and the grade's
       design description gives the testbench 666 ps.
     - The grade's floorplan check and the power check of run 26
   * - P1
     - With a ``cfg_clk`` register in every grid group, 13 to 37 groups
       would each need one. Spares in proportion to the domains (about 145
       of 12,826 registers on ``cfg_clk``) would then mean about 88 ``clk``
       registers a group, over 4% of the cell area and several mW against
       the 177 nJ of workload energy that the limit leaves. Read the other
       way, no group near the slave holds a ``cfg_clk`` register, and
       ``cfg_clk`` sinks spread over the L spoil its 4 ps skew.
     - High
     - Grid groups hold ``clk`` registers only. One ``cfg_clk`` spare
       register, counted from the slave's part of fix 1, stands at each
       point of a grid over the slave's region, the box of the central 90%
       of the slave's registers, and the check measures their reach over it.
     - The project's spare check on the routed release 1.3, and the
       ``cfg_clk`` tree's skew in ``make clock-tree`` on its final layout
   * - P2
     - The page table and the KV staging stack face each other across a
       12 um channel about 45 um deep. With groups barred from pin channels,
       a row site on the channel's centre line is 22.7 to 24.7 um from the
       nearest legal group, and the tables' access logic, which fix 1
       changes, sits there.
     - High
     - A channel deeper than 20 um takes groups on its centre line, clear of
       the halos, at most 20 um apart. The check still takes every row site.
     - The spare check's largest distance, reported per region, and the
       check seen to fail on the routed layout with one group removed
   * - P3
     - A spare register with its scan enable tied low loads its tied data on
       every shift edge, so every bit ahead of it is lost and all eight
       chains fail the shift simulation. Tied high, it shifts in functional
       mode. Either way the floorplan check fails (scan flops or clock
       gates off ``scan_en``).
     - High
     - Every spare register's scan enable is on ``scan_en`` like that of any
       scan flip-flop, and only its data input is tied.
     - The scan shift simulation through all eight chains of release 1.3,
       and the floorplan and scan check
   * - M1
     - Clearing the pending ``PAGE`` write with the registered
       configuration reset leaves the forwarding flag, which only the core
       reset clears, set. No completion then comes, the repeated write never
       fires, and the slave waits in its core-wait state for every later core
       access until a core reset. Gating the position request does the same,
       since its completion is derived from the request.
     - High
     - Only the write itself is gated: the page table's macro write enable,
       the position load and the state and step table write enables. Every
       forwarded request completes and acknowledges as before.
     - ``+test=cfg_reset``: a configuration reset at each edge of a
       ``PAGE``, ``POSITION`` and state or step table write in mid-pass,
       then the repeated write, its read-back and a local register access,
       on the RTL and on the ECO's netlist
   * - M2
     - A ``PAGE`` write taken at the edge that first samples the reset goes
       to the decode state and back to idle without reaching the core. A set
       term of the core-wait state alone leaves ``CFG_DROP`` clear, so
       software does not repeat the write. A ``PAGE`` read in the core-wait
       state would set it.
     - High
     - ``CFG_DROP`` is set for a write to a core resource in the decode or
       the core-wait state, never for a read. The count of fix 1 was redone
       (Poteau-QKV Block Specification, section 18.1).
     - ``+test=cfg_reset``: rows of the reset table for a write taken at the
       edge before and at the first edge of the reset, and for a ``PAGE``
       read at each edge
   * - M3
     - A ``POSITION`` write applied before its acknowledge reaches the slave
       is lost from the slave's view, since the handshake reset clears the
       acknowledge first. The write is applied and flagged. State and step
       table writes were not gated, and a table write that fires at the edge
       at which the core first sees the reset is applied.
     - Medium
     - The flag marks a taken write that the slave still waits for, which
       software repeats. All four kinds leave the same state when applied
       twice. The interface lists for each edge whether the write is
       applied, and the gating covers all four write enables.
     - ``+test=cfg_reset`` and ``+test=lookup``: the reset table for
       ``PAGE``, ``POSITION``, a state table and a step table, with a state
       write that waits for the drain
   * - M4
     - With both resets first sampled together, the core reset clears the
       pending write, the configuration reset suppresses its SLVERR, and a
       core reset that is still high later clears ``CFG_DROP``. Software does
       not repeat the write, and the ``PAGE`` entry, which survives the core
       reset, stays stale.
     - Medium
     - Neither reset clears ``CFG_DROP``. A configuration reset during a
       core reset sets it, so it reads 1 after power-on, and only a W1C write
       clears it.
     - ``+test=core_reset``: both resets at three edges of a ``PAGE`` write
       and a W1C clear at the first edge of a configuration reset during a
       core reset; the four-state reset test reads ``STATUS`` after both
       resets
   * - M5
     - An incremental global and detailed route moves neighbouring nets and
       the ``clk`` and ``cfg_clk`` trunks near the slave, whatever their
       wire type. Release 1.3 keeps 6.7 ps of hold at FF and a 5.2 ps
       ``cfg_clk`` spread, a moved trunk can break hold on a path that the
       change does not touch, and no buffer can then be added.
     - Medium
     - Only the changed nets are routed, in a scratch session in which
       every other net is held as special wiring, and their wiring is
       spliced into the patched DEF. A DEF comparison shows that no other
       net changed, and the ECO stage times the whole design at SS and FF in
       both modes in a view within 1 ps of sign-off's.
     - The ECO stage's DEF comparison and timing gate (``make eco2-route``)
       and sign-off's slack over the whole of release 1.4
   * - L1
     - The sign-off's equivalence against release 1.4's synthesis compares
       every SRAM input pin, the clock included, and folds a clock gate into
       an enable only for flip-flops. In release 1.5 each SRAM's clock pin
       is its gate's output, which stays low in a cycle with no access while
       release 1.4's pin follows ``clk``, so all 15 points differ and the
       proof fails.
     - High
     - In the proof against release 1.4 the SRAM gates' enables are held at
       1 as inserted logic, since an SRAM ignores an edge while its
       ``ce_in`` is low. A check shows that each gate's enable and its SRAM's
       ``ce_in`` are one net, and fails once where they differ. The proofs
       against release 1.5's own RTL and synthesis stay as they are.
     - Sign-off ``equiv`` of ``poteau_qkv_lowpower_r14`` (``--only equiv``),
       on the synthesis and on the final netlist; ``make
       lowpower-enable-check`` and ``make lowpower-enable-check-fails``
   * - L2
     - The clock-gate wrapper's ICGx1 cannot take the place of an SRAM's tap
       buffer: into the SRAM's 25 fF clock pin and its wire it gives 96 ps of
       delay and 195 ps of slew at TT, against 37 ps and 52 ps of BUFx4f.
       That breaks the 60 ps clock slew limit and the SRAM's input
       transition, and a clock 40 ps later at FF breaks hold at many SRAM
       inputs.
     - Medium
     - The clock tree stage sets each SRAM gate to ICGx4, the drive of the
       tap buffer, when it puts the gate on the early tap beside the SRAM's
       clock pin. The run record gives each SRAM's clock arrival and slew
       against release 1.4's.
     - Sign-off ``clocks``, ``electrical`` and ``slack`` of
       ``poteau_qkv_lowpower``; the table of SRAM clocks in the run record
       of release 1.5
   * - L3
     - The plan's power breakdown counted the SRAMs' leakage twice, as a
       class of its own and inside the SRAMs' power, so its classes summed
       2.2 mW over the block's total.
     - Low
     - The breakdown gives each class with its leakage inside it, and the
       SRAM class holds the SRAMs' leakage.
     - The power table by class of section 19, written by
       ``checks/power_classes.py`` from the sign-off runs
   * - L4
     - The plan named the weight intake's registers as a register gating
       candidate, but its port register has no load enable, its
       distribution root loads in about 94% of cycles and its header slices
       are gated already.
     - Low
     - The register gate is the KV writer's pair offsets (768 registers,
       loaded in one cycle of two of a KV write), and register gating is
       counted at about 2 mW of margin.
     - The list of clock gates with their groups and shares of edges in
       section 19, and the power by class in the run record
   * - L5
     - An enable computed a cycle earlier from registered state alone
       cannot serve the skid FIFO's write, the query read or the staging
       read, which follow ``wgt_valid``, ``qry_ready``, ``m_axi_awready``,
       ``m_axi_wready`` and ``m_axi_bvalid`` in the same cycle.
     - Low
     - No enable is moved a cycle earlier. Each gate is enabled by its
       SRAM's chip enable of the same cycle, and the enables that follow a
       port input in that cycle are port paths, timed against that port's
       budget through the gate's clock-gating check.
     - Sign-off ``slack`` (with the clock-gating checks) and ``sdc`` of
       ``poteau_qkv_lowpower``; the list of port-fed enables in section 19
