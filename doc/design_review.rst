=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and the faults found were fixed in the plan and in ``spec.rst`` before the
RTL was written. A second review of the plan followed (rows R2-1 to R2-5), and
the protocol models of ``models.rst`` added two more cases (rows M-1 and M-2).
The change of the outline to a die at 1.5:1 and the well keep-outs around
the SRAMs were reviewed against the kit's rules and the placed layout of run
N1 (rows R3-1 to R3-7), and the designed clk tree against the requirements and
the routed layout of run T7 (rows R4-1 to R4-4). The plan of the 170 MHz
speed grade was reviewed against its budgets, with the kit's Liberty and a
rebuild of release 1.0 (rows SG-1 to SG-6), and each row was then read against
release 1.0's layout timed at 5.882 ns (run T170). The plan of the four-output
part was reviewed against the five-output part's tree, outline rule and CI
(rows DV-1 to DV-3), and the power recovery of release 1.4 against the
rebuilt release 1.3 layout of run P0 (rows PW-1 to PW-4). Two defects of
release 1.4's RTL, at the decoder and at the register port, are rows DF-1
and DF-2.
Each row names the test or run that covers the case. Runs are the testbench
runs of ``tb/`` (``+test=NAME``) and the flow runs recorded in ``runs/``.
The status column says where the case stands in the current design.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - DR-1
     - An error held on one channel over three characters puts three bit
       errors in a BCH block. In 24 of 30 start positions the syndrome equals
       a single error's, so the packet would be miscorrected and re-sent with
       fresh parity, and never counted.
     - serious
     - The decoder flags invalid island characters. A block is corrected only
       when exactly one flagged character carries it and the syndrome points
       into that character. Any other non-zero syndrome drops and counts the
       packet (specification, Correction rule).
     - ``bch``: holds of 2 to 4 characters at every start position on each
       channel, as stuck lines and as repeated valid symbols; ``workload``
       compares packet contents and drop counts with the model.
     - fixed in the specification
   * - DR-2
     - At 2 bits per clock a subpacket syndrome takes 32 clocks while packets
       arrive every 16, so every second packet of an island is lost.
     - serious
     - Subpacket syndromes and parity take 4 bits per clock, the header 2.
     - ``bch``: an 18-packet input island, each packet counted in bounded
       time; ``workload``: FIGURE packet_clocks_max.
     - fixed in the specification
   * - DR-3
     - One island per blanking interval gives 2160p30 a single island in its
       vertical blank: audio overflows, the GCP misses its window and an
       island could exceed 18 packets.
     - serious
     - Islands on every line, at most 18 packets and the room rule, at least
       12 control characters between islands, GCP within 384 characters of
       VSYNC and the control period after it kept free.
     - ``vblank``: 192 kHz 8-channel audio through a vertical blank, GCP
       position and keep-out; framing checker on every output in every run.
     - fixed in the specification
   * - DR-4
     - With each end of the handshake reset only by its own reset, rst_n
       alone lets reg_ack rise while clk is in reset, and rst_reg_n alone
       followed by a request replays the last access with stale data.
     - serious
     - Four-phase handshake with stability windows on both sides, refusal of
       ``clk``-domain accesses while ``clk`` is in reset, and minimum reset
       lengths sized for the slowest ``clk``.
     - ``resets``: each reset alone and both together, at minimum length, in
       every cycle of a transfer, with a request in the first cycle after
       release, from a random start state.
     - fixed in the specification
   * - DR-5
     - An asynchronous mbist_start during video switches BIST_EN while the
       delay-line ports are enabled, and afterwards valid bits and counts
       survive over zeroed memories.
     - serious
     - A BIST run holds the data path in reset, drives MEN and BIST_MEN low
       one clock around each BIST_EN change, and the specification lists what
       the host reloads. Every SRAM wrapper asserts the datasheet rule.
     - ``bist``: a run started mid-video and mid-island with the wrapper
       assertions active, outputs checked during and after the run.
     - fixed in the specification
   * - DR-6
     - After reset the delay line returns words not written since reset. In
       four-state simulation the editors go unknown and stay so; in silicon an
       island can run into stale video.
     - serious
     - A fill counter, cleared by reset and BIST, forces control characters
       and holds off islands and audio until 256 words have been written.
     - Four-state reset simulation (``make reset_sim``, ``tb/reset_x_tb.sv``);
       ``resets`` with rst_n in mid-island and mid-video and the framing
       checker from the first cycle after release.
     - fixed; the four-state simulation finds no output and no editor input
       from the delay line unknown from the first clock of reset to 4,000
       clocks after release, and a copy of the RTL without the fill flag's
       reset fails it
   * - DR-7
     - The drawn band row of audio FIFO, kept buffer and host store does not
       fit the core height, stacked macros leave the bands far fuller than the
       west part, and a 20 um halo around stacked SRAMs failed global route.
     - serious
     - Macros in back-to-back pairs with halos only on pin edges, host stores
       and log in the west part, no macros on the north edge, a halo proven by
       a trial global route, zone densities within 5 points of the average.
     - Trial global route of the macro arrangement before the outline is
       fixed; zone-density check of ``scripts/check_floorplan.tcl`` in CI.
     - open: zone densities pass and every placed design routes clean in
       detail (runs D7, H2, K1, N1, Z4), but the trial route is 26 tracks
       over the adjusted capacity on the die at 1.5:1 (runs N2 and Z4; 19 in
       N1, 21 in K1, 17 at best in run F7); the logic came in at half the
       planned size, so the macros fill 30% of the core; listed in
       ``signoff/pending``
   * - DR-8
     - A packet that becomes complete just before its slot begins cannot be
       read in time, because the first character pair carries bits of every
       word, so stale words would go out under fresh parity.
     - moderate
     - A packet is eligible only if complete when the choice for its slot is
       made, 16 clocks ahead of the slot.
     - ``audio`` and ``rules_host``: completions in every clock around the
       choice, checked by content and order.
     - fixed in the specification
   * - DR-9
     - A host slot update takes eight register writes, so an update of an
       InfoFrame sent every line often straddles a copy and sends a new
       header with an old payload under valid parity.
     - moderate
     - Clear valid, rewrite, set valid; a copy starts only on a valid slot and
       the host waits for a copy in progress (interface, Where requests meet).
     - ``rules_host``: an update meeting a copy in every clock of the copy.
     - fixed in the specification
   * - DR-10
     - When the PHY loses lock, clk stops without a reset and an outstanding
       register access is never acknowledged, so the host bus hangs.
     - moderate
     - A clk activity monitor in the clk_reg domain refuses ``clk``-domain
       accesses at once while clk is stopped, with zero data and a sticky
       error bit; rst_n is held while the PHY is out of lock.
     - ``clkstop``: stop clk while idle and in every cycle of a transfer,
       restart it under reset.
     - fixed in the specification
   * - DR-11
     - The sizing rule can choose 2, 3 or 5 outputs on an estimate error, and
       the floorplan was drawn for four bands.
     - moderate
     - The floorplan takes the band count from NUM_OUTPUTS and is run at 2, 4
       and 5; the placed cell count decides NUM_OUTPUTS.
     - Floorplan and placement runs at NUM_OUTPUTS 2, 4 and 5 (runs P2, P4,
       P5 in ``floorplan.rst``).
     - placed at 2, 4 and 5; NUM_OUTPUTS set to 5
   * - DR-12
     - About 150 registers on clk_reg cannot share 32 equal chains with clk.
     - moderate
     - 31 chains on clk within 5% of each other and a shorter 32nd chain on
       clk_reg.
     - Scan shift simulation through every chain; scan rules of
       ``scripts/check_floorplan.tcl``.
     - chains stitched: 31 chains of 381 or 382 registers on clk and 108
       registers on clk_reg, shift simulation passes (run S5)
   * - R2-1
     - Errors in subpacket bits t, t+1, t+2 and t+8 form a codeword of the
       weight-4 generator. A five-character burst can flag exactly those four
       characters and still give a zero syndrome, so a drop-on-syndrome rule
       would pass a damaged packet with fresh parity.
     - serious
     - A block carried by four or more flagged characters is uncorrectable
       whatever its syndrome; with three or fewer, distance 4 makes a zero
       syndrome trustworthy (specification, Correction rule).
     - ``bch``: the zero-syndrome five-character burst, and bursts in
       ``workload``.
     - fixed in the specification
   * - R2-2
     - An asynchronous reset of one domain clears the held address, data and
       write flag while the other domain is sampling them, so a write can land
       at a wrong address or with wrong data; rst_n alone can drop the
       acknowledge under the clk_reg side.
     - serious
     - The clk side performs an access only after seeing the request level
       high for three consecutive clocks after capturing the command, so a
       command cut by rst_reg_n is abandoned; the clk_reg side takes read data
       only after two consecutive cycles of acknowledge and completes with an
       error once clk is seen in reset.
     - ``resets``: each reset in every cycle of a write and a read, with a
       read-back of every register the write could have reached.
     - fixed; ``resets`` found one more window, an rst_n that cleared the read
       data as the clk_reg side took them, closed by holding the answer two
       cycles (commit 5062c6b)
   * - R2-3
     - With no source connected, clk is stopped and rst_n is held. A rule that
       takes no request until both domains are out of reset would hang the
       host bus in exactly the case the activity monitor is for.
     - serious
     - Refusal covers clk stopped or in reset alike: the clk_reg side answers
       at once with zero data and the error bit and forwards nothing.
     - ``clkstop``: a clk-domain read with clk stopped and rst_n held.
     - fixed in the specification
   * - R2-4
     - The audio link has no packet boundary, so a reset or BIST run in
       mid-packet shifts every later packet by some words for good.
     - serious
     - Bit 31 of every link word is a first-word flag; after a reset or BIST
       run, and whenever a flagged word arrives, the FIFO realigns on it.
     - ``audio``: reset and BIST in mid-packet with the audio driver running
       on, contents checked after.
     - fixed in the specification
   * - R2-5
     - An error in a channel 0 island character changes the HSYNC and VSYNC
       bits it carries outside the BCH codes, and can make a false sync pulse
       on every output.
     - moderate
     - A flagged channel 0 island character keeps the last valid HSYNC and
       VSYNC. TERC4 codes are at least 2 bits apart, so a single-bit error is
       always flagged.
     - ``bch`` and ``workload`` compare output syncs with the uncorrupted
       source.
     - fixed in the specification
   * - M-1
     - Eight kept-buffer reads on alternate clocks, started at the choice
       16 clocks before the slot, land their last word one clock after the
       slot starts, so a kept packet would go out before its load finished.
     - serious
     - Kept reads start 3 clocks before the choice, on the oldest packet, and
       are loaded only if the kept buffer wins the slot (specification,
       Packet order and eligibility).
     - ``island_framing`` model with the read lead; ``edges``: a kept packet
       completing in every clock around the choice of the third slot behind
       a host and an audio packet, checked by content; ``rules_host`` and
       ``audio``.
     - fixed before the RTL was final
   * - M-2
     - A blank-start island on the last active line can run over a VSYNC
       leading edge that follows soon after, so the VSYNC opportunity is
       skipped and the frame has no GCP.
     - moderate
     - An island leaves a coming VSYNC opportunity free, as it leaves room
       before the video guard band (specification, Island rules, rule 2).
     - ``island_framing`` model; ``edges``: the VSYNC leading edge on the
       HSYNC edge right after the last active line, with kept packets ready.
     - fixed in the RTL (commit 065bf6c)
   * - R3-1
     - The cells' n-well reaches up to 0.30 um past a cell's side
       (``sg13g2_slgcp_1``; 0.29 um in ``o21ai_1``, 0.27 um in ``nor2b_1``),
       not 0.24 um. A row ending 2.04 to 2.09 um from a macro passes a
       2.04 um keep-out, and a clock gate at its end leaves 1.74 to 1.79 um
       of p-well against the 1.8 um of NW.b1.
     - moderate
     - The cell overhang is 0.30 um, so rows keep 2.10 um beside a macro.
       No row of N1 moved (the closest end 2.24 um from a macro).
     - ``rows_in_well_keepouts`` of ``scripts/check_floorplan.tcl``, its
       bad input ``row_keepout`` in ``make check_bad_inputs``; sign-off DRC
       rules NW.b1, NBL.c and NBL.d
     - fixed in the floorplan
   * - R3-2
     - The die-area goal leaves 4,965 um2 on the N1 outline. A netlist
       2,027 um2 larger at scan size rounds to 388 rows and a die of
       3,602,727 um2, over the 3,590,000 um2 goal.
     - low
     - None. The RTL and so the netlist are frozen, and sign-off measures
       the die area against the goal on every run.
     - sign-off figure ``die_area_um2``
     - accepted
   * - R3-3
     - ``A_cells`` at scan size (1,037,782 um2) does not follow from the
       stated 842,863 um2 and 11,927 registers (1,037,626 um2).
     - low
     - The floorplan stage measures LEF outlines, 843,019 um2 as synthesized,
       and the 842,863 um2 is the synthesis report's Liberty area. The
       specification gives both.
     - floorplan stage log of run N1
     - fixed in the specification
   * - R3-4
     - The odd last host store stood at x = 1075.52 um, off the site grid by
       two thirds of a site, against the rule that every macro lies on it.
     - low
     - Its origin is rounded down to the site grid (1075.20 um), and the
       floorplan check tests the site grid as well.
     - ``macro_off_grid`` of ``scripts/check_floorplan.tcl``
     - fixed in the floorplan
   * - R3-5
     - The stated stack gaps (2.2 to 3.7 um) do not match N1, where the audio
       and kept double rows stand 3.78 um apart.
     - low
     - Corrected to 2.89 to 3.78 um.
     - ``flow/macros.tcl`` log of run N1
     - fixed in the floorplan document
   * - R3-6
     - With two pin edges facing each other in a stack (lower MX, upper
       R0), both n-wells reach 0.225 um into the gap, and a gap of 2.025 um
       leaves 1.575 um of p-well against NW.b1.
     - low
     - The stack gap is 1.8 um plus 0.225 um for each facing pin edge, in
       the stack rule and in the check. No stack of N1 faces a pin edge.
     - ``macro_well_gap_um`` of ``scripts/check_floorplan.tcl``, its bad
       input ``macro_gap``
     - fixed in the floorplan
   * - R3-7
     - The specification cited runs P2, P4 and P5 in the floorplan document,
       which lists F2, F4 and F5, and the floorplan document gave the F5
       macro height as if current.
     - low
     - The citation names ``runs/runs.rst``, and the floorplan document
       gives the N1 figures beside those of F5.
     - none needed
     - fixed in the documents
   * - R4-1
     - Clock gates are not kept inside the tiles, so leaf trees are not held
       within 300 um of their tap: 2,434 of 11,819 registers lie further
       than that, 2,214 of them behind gates, and
       ``u_capture.u_subpacket_gate`` spreads 224 registers over 793 x 389 um.
       Taps with gated trees take 0.81 to 1.10 ns below the tap against 0.36
       to 0.67 ns without, and 142 pads make up the difference.
     - moderate
     - Not changed: skew (0.185 ns slow in T7, 0.203 ns in N2), slew,
       fanout and hold are met. Cloning each gate per tile would shorten the
       gated trees and remove most pads, at the cost of a netlist change
       after the RTL freeze. The specification now states that gated trees
       reach beyond their tile.
     - ``make check_clocks`` on every routed layout (skew, slew at every
       tree pin, fanout)
     - open, met as built
   * - R4-2
     - A region gets at most 8 taps, the fanout limit of its branch buffer,
       so the west column (784 x 1,478 um) gets 8 tiles of 387 x 351 um, over
       the 300 um span, and at NUM_OUTPUTS 4 a band would need 10 to 12
       tiles. The claim that the structure serves any outline does not hold.
     - moderate
     - Not changed. The tree stage widens the tile span until a region's
       tiles and macro taps fit its branch buffer's 8 loads, and prints the
       largest span of each region. At four outputs (run FL4) the bands take
       4 tiles of 318 x 334 um at a span of 347 um and the west column 6
       tiles of 387 x 410 um at 422 um; skew is 0.223 ns slow and 0.125 ns
       fast, the worst clock slew 0.222 ns, every net within 8 loads, and
       every SRAM lead over its floor (0.365 to 0.533 ns), so no sub-branch
       level is needed. At five outputs the spans are 300 um in the bands and
       465 um in the west column.
     - clock tree stage log (tiles and span per region), ``make
       check_clocks`` and ``make sram_leads`` on both parts' routed layouts
     - met on both parts, no sub-branch level
   * - R4-3
     - The SRAM clock lead is worth 0.19 ns, not 0.4 ns, on the worst read
       path: ``u_delay.u_ram_hi`` hangs on ``clk_tap_west_1`` and its read
       register ``b_dout_q[4]`` on ``clk_tap_west_0``, which share the clock
       only down to the west branch buffer. The scan flop's setup there is
       0.340 ns, not the 0.15 ns of the budget.
     - low
     - Not changed: that path has +0.581 ns in T7 and +0.436 ns in N2 at the
       slow corner with extraction. The lead and the budget in the
       specification are stated as planned, with this finding beside them.
     - sign-off timing (setup at both corners and modes)
     - open in release 1.0, met as built; designed in the 170 MHz part (SG-4)
   * - R4-4
     - The specification gave the trunk alone as the common clock path of
       registers under different taps. Pairs share the clock down to the hub
       (0.54 ns slow) or to their branch buffer, and the extra hold buffers
       come from the derates on the pads and the gated trees below them.
     - low
     - The specification's text is corrected.
     - none needed
     - fixed in the specification
   * - SG-1
     - The data-path reset is the reset synchronizer's output joined with the
       BIST flag and sent unregistered through a tree of 31 buffers to every
       data-path register. At 5.882 ns, 239 reset pins of release 1.0's
       layout miss recovery, by up to 0.257 ns (run T170).
     - serious
     - The release passes through one register per region (west column,
       spine, each editor band), cleared by the present reset and bypassed in
       test mode. Assertion stays asynchronous; release comes one clock later.
     - recovery and removal at three corners in sign-off, the bench's
       ``resets`` run, ``make reset_sim``, equivalence
     - fixed in the 170 MHz part
   * - SG-2
     - A compare register added to the BIST would make ``mbist_done`` and
       ``mbist_fail`` one clock late, and the bench holds the data path for
       exactly 2,824 clocks.
     - serious
     - Not changed: run T170 finds the BIST compare at +0.697 ns and the
       controller's outputs at +0.161 ns at 5.882 ns, and the 170 MHz part
       places each wrapper's read registers at its macro, so no compare
       register is added and ``mbist_done`` keeps its clock.
     - the bench's ``bist`` run with a macro fault at 5.882 ns, sign-off
       timing of the compare paths
     - closed, not needed
   * - SG-3
     - ``aud_valid`` and ``aud_data`` reach the FIFO pointers, ``ready_q`` and
       the macro's enable, address and data pins with no register; at
       5.882 ns seven endpoints miss, by up to 0.122 ns (run T170).
     - serious
     - One input register per link at its pins, which holds an accepted word
       through a FIFO read burst and writes it in the next free clock.
       ``aud_ready`` keeps its rule and its 8-clock drop.
     - routed audio port paths at the slow corner (``make endpoint_classes``),
       the bench's ``audio`` run
     - fixed in the 170 MHz part
   * - SG-4
     - The SRAM read was budgeted from a low reading of the Liberty, and the
       0.4 ns lead was worth 0.14 to 0.30 ns at the capture registers, which
       hung on other taps; 18 reads of release 1.0's layout miss at
       5.882 ns, by up to 0.566 ns (run T170).
     - serious
     - Each SRAM and its capture registers share a tap; the macro takes the
       tap's net and the registers a lead buffer and their tree, and a short
       lead is padded to its floor (0.35 ns delay line, 0.2 ns others). The
       capture registers are placed at the halo edge by their DOUT bits and
       stay scan flops.
     - ``make sram_leads`` on the routed layout: timed lead, read slack and
       input slack of each of the 18 macros, failing under a floor
     - fixed in the 170 MHz part
   * - SG-5
     - One controller register drives data, address and enables of all 18
       macros, about -0.3 ns expected at 5.882 ns.
     - serious
     - Not changed: run T170 finds the BIST drive pins at +0.584 ns at
       5.882 ns on release 1.0's layout, so the controls are not registered
       again in the wrappers.
     - sign-off timing of the BIST drive pins (``make endpoint_classes``,
       class ``bist_drive``), the bench's ``bist`` run
     - closed, not needed
   * - SG-6
     - The plan listed 3 spare clocks on the video path, but the split of the
       specification uses all 16 beside the delay line, and the bench checks
       272 exactly.
     - moderate
     - No stage is added on the video path; its paths are met by placement,
       synthesis at the new period and the clock tree.
     - the bench's latency figure (272, spread 0)
     - met in the 170 MHz part
   * - DV-1
     - The plan gave the tree a sub-branch level wherever a region needs more
       than 8 tiles of 300 um, but the five-output west column would then need
       one, which changes release 1.2's route DEF, and the count left out the
       macro taps that share the branch buffer.
     - serious
     - The tree stage keeps its rule: tiles and macro feeds within the
       branch buffer's 8 loads, the span widened from 300 um until they fit,
       and it prints the largest span of each region. A sub-branch level only
       where the four-output part misses skew, slew or a lead; none missed
       (R4-2).
     - the four-output tree stage log (run FL4: bands 347 um, west 422 um),
       ``make check_clocks`` and ``make sram_leads PART=vychegda_rpt4_170``
       on its finished layout, and the five-output route DEF against R11's
       SHA-256 (356b5584...) after the change
     - met, no sub-branch level
   * - DV-2
     - The die limit of 3,070,000 um2 leaves one row: the four-output core is
       355.92 rows high before rounding, so about 80 more registers at scan
       size round it to 357 rows and a die over the limit, and an outline
       derived from every netlist moves the pins under a chip integration.
     - moderate
     - The outline and pins are derived once, from the first four-output
       netlist, by ``make derive_interface`` (run FD4), and written to
       ``flow/interface_rpt4_170.tsv``; the target refuses to write it again,
       and every later run reads it.
     - ``make check_interface PART=vychegda_rpt4_170`` (595 pins and 603
       port shapes equal to the list) and ``make check_interface_bad``, which
       fails on a copy with ``rx_data[0]`` moved by a track
     - met
   * - DV-3
     - CI for the five-output part alone took 22 minutes, and the CI script
       named its build folder and configuration, so the two parts one after
       the other would take about 40 minutes.
     - moderate
     - ``scripts/ci.sh`` takes the part as a setting and, without one, runs
       both parts side by side at 4 threads each, failing if either fails;
       the cancel proofs, which read only the shared RTL, run once.
     - CI on a clean clone: 22.0 minutes for both parts on commit 5df8974
       (``23 passed`` and ``21 passed``, no failure), while two sign-off
       runs shared the machine; the landing's time is in ``README.rst``
     - met
   * - PW-1
     - 576 of the idle wrapper registers are the macros' read-capture
       registers ``dout_q``. The tree stage finds them among the clk port's
       sinks, so behind a gate every single-port macro feed would stop with
       no capture registers, and the BIST compares ``dout_q`` in each of its
       2,824 clocks, so an enable from the functional read alone would fail
       every good macro.
     - serious
     - One gate per single-port wrapper, enabled by the registered
       functional or BIST read (``capture_q``). The tree stage takes the
       gate as the macro feed's capture sink in place of the lead buffer,
       builds its tree and times the lead through it; ``make sram_leads``
       follows clock paths through gates.
     - the tree stage log with 15 macro feeds (18 on the five-output part),
       ``make sram_leads``, the bench's ``bist`` run with its kept-buffer
       fault, and setup from ``dout_q`` in the sign-off's slack check
       (runs FS14 and S14)
     - met
   * - PW-2
     - The plan counted on macro enables, but every single-port macro
       already enables only on an access, and the macros' 20.9 mW is the
       delay line's write and read in every clock.
     - serious
     - The macros are no lever. The bus fan-out copies (165 registers) were
       added to the gating candidates.
     - P0's class table: the two delay-line macros 10.313 and 10.233 mW,
       the other 13 macros 0.347 mW together (``runs/P0.rst``)
     - met
   * - PW-3
     - Every port budget counts from the clock's mean arrival, and the new
       gated groups and any downsizing of the tree move it later, which a
       chip that timed its neighbours against release 1.3 would not see.
     - serious
     - The tree's structure above the taps is kept. The taps are balanced to
       the latest tap of registers, not to the later capture registers of a
       macro tap, gated trees take no inverters, and the leaves are
       ``sg13g2_buf_4``, which together hold the mean.
     - ``make check_clocks`` mean arrival and the views' clock-path table
       against release 1.3's (runs FS14 and S14 against FR13 and R13,
       ``doc/integration.rst``, Release 1.4)
     - met
   * - PW-4
     - The plan judged each change at placement, where the clock is ideal,
       so a tree change has no figure there and a gated register's share of
       its leaves is missing.
     - moderate
     - ``make cts_power`` estimates power at the tree stage with placement
       parasitics and the built tree on the workload's power window, and
       ``scripts/power_breakdown.py`` splits it by class and unit.
     - the tree-stage table of ``runs/P1.rst`` (runs PC0 to PC4), before and
       after each change
     - met
   * - DF-1
     - One inverted bit in channel 1 or 2 of an input island's first trailing
       guard band character started a 32-character packet at the last packet
       boundary, and further packets ran over the control period, the video
       preamble, the video guard band and the video until a later guard band
       fell on a boundary. On every output 4,192 to 5,560 video characters
       left as control characters, HSYNC and VSYNC were taken from channel 0
       of the video, and capture counted each stretch.
     - serious
     - A character with a control token on all three channels ends the
       island in any mode of the tracker (``spec.rst``, Character classes).
       No island character carries a control token, and every TERC4 and
       guard band code is at least 3 bits from every control token, so a
       damaged packet character still never ends an island early.
     - ``bch``, its last frame of islands with a guard band flip each,
       which fails on the RTL before the change
     - met
   * - DF-2
     - The ``clk`` activity bit toggled every ``clk``. With ``clk`` at
       10.0 ns against ``clk_reg`` at 20.0 ns, ``clk_reg`` sampled it as
       standing still, so ``STATUS.CLK_ACTIVE`` read 0 and every
       ``clk``-domain access was refused. With ``clk`` 0.2 to 0.8% away from
       twice ``clk_reg`` the bit dropped for a cycle or two in each beat, and
       an access could end refused after the ``clk`` side had performed it.
     - serious
     - The bit changes every fourth ``clk``. At 170 MHz each level lasts
       23.5 ns, longer than a ``clk_reg`` period, and at 12.6 MHz the bit
       changes every 16 ``clk_reg`` cycles, against the 64 of the monitor.
       The other crossings from ``clk`` to ``clk_reg`` (acknowledge level,
       interrupt, BIST busy, the released reset and the held read data)
       change only on events, never at the rate of ``clk``.
     - ``clkstop``, its last step at four phases of ``clk`` against
       ``clk_reg``, which fails on the RTL before the change
     - met
