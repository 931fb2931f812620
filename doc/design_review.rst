============================
Sorrel-BPE Design Review
============================

1 Result
========

The architecture of the block was checked before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Items DR-1 to DR-12 come from that review. Items R2-1 to R2-6
come from a second review of the revised architecture, which looked again at resets,
configuration changes and error cases. Items DR-13 to DR-16 come from a review
of the derivative ``sorrel_bpe_b4`` before its design work, across ordinary
operation, limits and mode changes, and budgets. Items DR-17 to DR-21 come
from a review of the plan for spare islands and metal-only ECOs in both
blocks (release 1.5). Items DR-22 to DR-24 come from a review of the plan
for the BEAM_GROUP range ECO of release 1.6. Items DR-25 to DR-29 come from
a review of the plan for the speed grade ``sorrel_bpe_1g25`` (release 1.7).
Every fix is part of the
Sorrel-BPE Specification, and
those of DR-13 and DR-14 also lie in the derivative's layout settings and in
the testbench.

A serious item gives a wrong result, a lost transfer or a missed limit in
operation that the block must support. A moderate item breaks a stated rule
or figure without corrupting data. A watch item is a risk to a limit that
could not be shown to fail. The table lists every item with the test or
run that covers it. Bench items name the run of the top-level testbench.

======  =========  ======================================  ======================================  ===============================
Item    Severity   Failing case                            Fix or reason                           Covered by
======  =========  ======================================  ======================================  ===============================
DR-1    serious    The stage clock gates and the slot-end  Valid bits travel with the data and     Bench ``test=band``
                   start followed symbol edges. PRB 272    enable each stage's clock gate. The
                   of a second symbol was still in the     slot end starts on the last
                   lane, power and accumulator stages      accumulator write.
                   when the next symbol began, so its 64
                   code energies were lost in every
                   full-band slot.
DR-2    serious    At I = Q = -32,768 with a = b = -1, aI  The descrambled sample has 18 bits.     Bench ``test=band``
                   + bQ is +65,536. It wrapped in 17 bits  The despread sum keeps 20 bits, since
                   and showed energy in an empty code.     6 x 65,536 < 2\ :sup:`19`.
DR-3    moderate   A head instance has all eight words     The 6-cycle bound applies per west      Bench ``test=head``
                   ready at once and one output, so its    word. The head sends port p at own
                   port 7 word left 8 cycles after the     list ready + 1 + p.
                   list was ready, beyond a 6-cycle merge
                   bound read per list.
DR-4    serious    With a release synchronizer on          hresetn is synchronous to hclk,         Bench ``test=ahb``
                   hresetn, a write in the first cycle     without a synchronizer, and is timed
                   after release was answered OKAY and     like the AHB-Lite inputs.
                   lost, because the register file was
                   still in reset when its address phase
                   was sampled.
DR-5    serious    A second APPLY, or a fabric reset,      APPLY while a request is pending is     Bench ``test=ahb``, the
                   while the compute side loaded the       answered with ERROR. The holding set    injection run (``make
                   holding set could tear it. A mask of    has no reset, so a fabric reset only    inject``) and the proof
                   0x7F followed by 0xFE gave 0xFF, and    withdraws the request. The compute      ``mask_legality`` (``make
                   the slot end divided by zero.           side checks the mask again.             proofs``)
DR-6    serious    DMRS at symbols 0 and 1 right after an  A skipped DMRS symbol ends its pair,    Bench ``test=config``
                   APPLY with CRB_OFFSET 2,199. Symbol 0   and its partner is dropped and
                   was skipped during the jump-ahead, and  counted.
                   symbol 1 was taken as a second symbol
                   and read stale SRAM words.
DR-7    serious    An instance reset in mid-slot has no    Report words carry the slot number. A   Bench ``test=resets``
                   own list for that slot. The west words  west word merges only with the own
                   it held were merged with the next       list of its slot and otherwise leaves
                   slot's list, and that slot's own west   unmerged and is counted.
                   words were dropped as duplicates.
DR-8    serious    SRAMs flipped to bring rd_out up put    R0 and MY placement, with the clock     ``scripts/check_floorplan.py``,
                   their clock pins 84 um from the logic.  and control pins facing the logic. The  and the clock slew at the SRAM
                   The clock slew there exceeded 60 ps,    channels hold no cells, and the hold    clock pins in the sign-off run
                   and the SRAM input hold buffers had no  buffers stand above the row.
                   legal place.
DR-9    serious    The cell limit of 100,000 is twice the  No change. The 50,000 cells are the     Synthesis record in runs/ and
                   planned 50,000 cells, so a design far   size that BEAMS is set against, and     the targets table of the README
                   above the planned size would still      the limit is a ceiling, because
                   pass.                                   synthesis settings alone move the
                                                           count by half. Synthesized and placed
                                                           counts are reported against 50,000.
DR-10   serious    The sign-off command does not bound     A project script measures both over     ``scripts/clock_tree_report.py``,
                   insertion delay and skew, so a tree     every register and SRAM clock pin at    seen to fail once on a bad
                   with 480 ps of insertion delay and 110  each corner and mode, and fails make    input
                   ps of skew would pass.                  signoff above 350 ps or 80 ps. The
                                                           command's own figures leave out the
                                                           macro clock pins and are not used as
                                                           goals.
DR-11   moderate   At one step per cycle the jump-ahead    Nine steps per cycle through a fixed    Bench ``test=config``
                   took 27,988 cycles at CRB_OFFSET        XOR network, at most 3,110 cycles.
                   2,199, and the following DMRS symbols
                   were skipped.
DR-12   moderate   The flop total did not match its        Flops are listed per unit (14,400),     Synthesis record in runs/ and
                   column (10,164 against 13,500), and     and BEAMS is chosen on the projected    the targets table of the README
                   growth after synthesis was left out,    placed count.
                   so BEAMS chosen on the synthesized
                   count could miss the placed size.
R2-1    serious    With the same timeout in every          The timeout is WEST_TIMEOUT + 16 x      Bench ``test=west``
                   instance, a missing head word made      BEAM_GROUP, which gives each instance
                   instance 1 time out and send its words  18 cycles more than its west
                   up to 13 cycles later. Instance 2,      neighbour.
                   whose list is ready only 2 cycles
                   after instance 1's, had already timed
                   out and dropped them as LATE, so the
                   row lost every upstream list.
R2-2    serious    A compute reset while the lanes,        Every functional clock gate enable is   Bench ``test=resets`` and
                   accumulators, ranker or merge were      ORed with the compute reset. The merge  ``test=counters``
                   idle found their clocks gated off, so   clock also runs while a west word
                   the synchronous reset did not reach     arrives or is buffered and while an
                   them and old lists and merge state      own list is pending or held.
                   survived. The merge clock ran only
                   after a slot end, so a west word for a
                   slot without an own list was not
                   forwarded.
R2-3    serious    A compute reset after a fabric reset,   HELD is set by an accepted APPLY and    Bench ``test=resets`` and
                   or the first compute reset after        cleared by the fabric reset. The held   ``test=counters``
                   power-up, made the compute side         set is requested again only when HELD
                   request the holding set again. That     is set, and otherwise the compute side
                   set has no reset and had not been       stays unconfigured until APPLY.
                   applied, so unknown settings were
                   loaded.
R2-4    serious    A short, skipped or unpaired DMRS       Any skipped, short or unpaired DMRS     Bench ``test=errors``
                   symbol in one pair still let the slot   symbol voids the slot in this
                   produce a list from its other pairs.    instance. It sends no own list, and
                   That list was on a smaller scale than   its west words leave unmerged.
                   the neighbours' lists, and the merge
                   ranked unlike powers.
R2-5    serious    The compute reset was asserted          Both edges of rst_n pass a              Bench ``test=resets`` and the
                   asynchronously into registers that      synchronizer of two plain flops,        crossings check of the sign-off
                   reset synchronously. When rst_n fell    bypassed in scan_mode. The minimum      run
                   near a clk edge, some registers of a    reset lengths are derived from it (16
                   pipeline or handshake reset one cycle   clk and 4 hclk cycles).
                   before the others, and the reset path
                   was an unsynchronized crossing.
                   Synchronizer flops with an
                   asynchronous reset also have no scan
                   twin.
R2-6    serious    An APPLY taken at the slot start after  Front settings, loaded at the take,     Bench ``test=config``
                   a slot's last DMRS sample changed       serve the control, beam select and
                   PORT_MASK and REPORT_SHIFT while the    sequence generator. Back settings are
                   slot end of that slot was still         copied when READY rises, at least 178
                   running, so its list mixed two sets.    cycles after the take, and the merge
                                                           latches its settings when the list is
                                                           ready.
DR-13   serious    At 4 beams the core is about 151 x 189  Pins run the whole edge height. The     The derivative's floorplan
                   um. Above the five-SRAM row and its     row is centred with 7 um channels,      check in CI and its bad input
                   halo about 104 um of edge remain, but   which leaves columns of about 23 um at  (``make BLOCK=sorrel_bpe_b4
                   the 1,176 edge pins need 588 slots of   both ends for the edge registers, and   check_floorplan
                   0.192 um (113 um, 135 um with the       the wires over the row use M6. The      test_check_floorplan``).
                   lane-group gaps). The outline check of  derivative has its own outline, pin,    Global-route overflow and M6
                   sorrel_bpe asked for 220.56 um of       row, clock-region and floorplan check   use over the row in
                   height, and its row, pin and            settings, and the path of sorrel_bpe    runs/layout_b4.rst,
                   clock-region rules left no column       is unchanged.                           no overflow, M6 58.5% (b4_5).
                   beside the row.                                                                 Port budgets and the abutted
                                                                                                   pair of two derivative copies,
                                                                                                   +392.1 ps setup, +62.4 ps hold.
                                                                                                   sorrel_bpe rebuilt to its
                                                                                                   released netlist,
                                                                                                   byte for byte (syn_b4 record).
DR-14   moderate   The testbench expected ID 0x5B9E0908,   The testbench takes BEAMS from the ID   Derivative bench (``make
                   answered BEAM_GROUP 4 to 7 with ERROR,  register, allows BEAM_GROUP up to 32 /  BLOCK=sorrel_bpe_b4
                   mapped lane l to beam 8 x BEAM_GROUP +  BEAMS - 1, maps lane l to beam BEAMS x  signoff-bench``). BEAM_GROUP 7
                   l and stopped its row runs at group 3.  BEAM_GROUP + l, and its row runs reach  accepted, a row of eight with
                   A correct derivative failed it, and     group 7.                                the head off and no LATE, a
                   the east copy of a row of eight (T =                                            compute reset of one copy
                   WEST_TIMEOUT + 112) was never run.                                              mid-row, and the workload,
                                                                                                   10 runs pass (b4_5 sign-off).
DR-15   moderate   The plan sized the derivative at about  The estimate was 46,000 cells placed    Trial synthesis of the
                   40,000 placed cells by halving the      and 39,700 synthesized, under a locked  derivative, counted against
                   beam units, but the first synthesis of  ceiling of 92,000. The outline uses     46,000 in
                   every BEAMS gave 52,912 cells at 4      about 7,800 um\ :sup:`2` of cells.      runs/synthesis_b4.rst,
                   beams against 66,010 at 8 (0.80),                                               41,546 synthesized, 49,858 placed.
                   because the power unit and the shared
                   units do not halve.
DR-16   watch      The lower edge registers lie about 250  The branches to the two lower columns   The clock-tree check on the
                   um of wire from the clock pin, against  are laid out first: column regions and  derivative at SS, TT and FF
                   about 235 um in sorrel_bpe, whose tree  a spine to the east column.             (``make BLOCK=sorrel_bpe_b4
                   used 330 of its 350 ps of insertion                                             check-clock-tree``), with
                   delay and left 3.5 ps of port register                                          insertion, skew and pin slew,
                   balance. The derivative may miss                                                and the sign-off clocks check
                   insertion delay or port balance, which                                          for port register balance,
                   was not shown to fail.                                                          pass (b4_5, runs/layout_b4.rst,
                                                                                                   runs/signoff_b4.rst).
DR-17   serious    Spare flops with their clock tied low   Island cells carry the prefix           ``make check-clock-tree
                   and spare gates with open outputs met   ``spare_``. The clock-tree check        test-clock-tree-spares`` and
                   the existing checks: the clock-tree     leaves out clock pins on an island's    ``make test-spare-classes``
                   check reported about 240 spare flops    tie net, the cell and power classes     on both new layouts: the checks
                   as reached by no clock, and the cell    have a spare class by name, and any     pass, and fail on a register
                   classes stopped at the first gate       other unclocked register or dead gate   clock moved onto a tie net and
                   that feeds no register, SRAM or port.   still fails.                            on a renamed dead gate
                                                                                                   (runs/spares_1_5.rst).
DR-18   serious    The scan stitcher traced every SDFH     Islands are placed after the stitch     ``make layout`` and CI's
                   flop's clock to a port and stopped on   and the incremental placement that      placement run of both blocks,
                   a spare clocked by a tie cell.          follows it, as fixed cells, and the     the spare check (every island
                   Islands added before the incremental    stitcher skips flops whose clock is     fixed where the grid put it)
                   placement were moved off their grid.    tied.                                   and the scan shift through
                                                                                                   every chain
                                                                                                   (runs/layout_1_5.rst).
DR-19   serious    The holding gate drives about 1,280     The first and last flop of every        Sign-off clocks check of the
                   flops and a chain about 930, so a       chain are swapped for the nearest       whole runs, port registers
                   chain boundary always fell behind       flop of another gate, and the scan      at least 10 ps inside 44.4 ps
                   that early gate, and a chain's last     check fails on a chain that starts or   at SS, TT and FF on both
                   flop drives ``scan_out``, also a        ends behind an early gate.              layouts, and ``make
                   port. Moving only the first flop of                                             test-scan``
                   chain 2 left the port registers near                                            (runs/layout_1_5.rst).
                   41 of 44.4 ps.
DR-20   serious    The plan asked for spare flops with     Every island holds three SDFH scan      Spare check (three SDFH per
                   and without an asynchronous reset.      flops (two x1, one x2) with scan        island) and the ECO procedure
                   The design has no such register, and    input and enable tied. A flop that an   of the specification, section
                   the one ASAP7 flop with one has no      ECO uses joins the nearest clock leaf   14.4 (runs/eco_1_5.rst).
                   scan twin, so an ECO flop built from    and the nearest chain in metal.
                   it would break full scan.
DR-21   serious    The spare distance was taken from any   The distance is measured from each      Spare check on both layouts,
                   core point, and points beside the       placed standard cell, the SRAM row,     and its failure on a layout
                   SRAM row lie 55 to 85 um from an        halos and channels left out, against    with an island taken out
                   island. One XOR2 or XNOR2 per island    18 um for every type, and each island   (``make test-spares``,
                   doubled those types' pitch.             holds one XOR2 and one XNOR2.           runs/spares_1_5.rst).
DR-22   serious    The locked bench checks the 3-bit       The locked bench stays and judges the   Locked bench on the base RTL
                   field: its register-map run expects     base. The bench patch of the ECO        and netlists (base
                   0x7 back from a write of 0xFFFFFFFF to  changes exactly those two checks to     configurations); patched
                   BEAM_GROUP, and its illegal-set run     the new rule and adds the new cases.    bench on the patched RTL and
                   expects a write of 8 to be taken as     It is written from the revised          the ECO netlist (ECO
                   group 0. The patched RTL reads 0xF and  interface specification apart from the  configurations); the bench
                   answers ERROR, so a bench patch         RTL patch, and every other check runs   patch's hunks in
                   written with the RTL would judge its    unchanged on the patched RTL.           runs/eco_1_6.rst.
                   own change.
DR-23   serious    With bits 31:4 ignored, the wrap moves  The field is 4 bits and wraps modulo    Patched bench: 0 to 15 and 16
                   from 8 to 16: at 4 beams a write of 16  16, as every field ignores bits beyond  written, read back and
                   (beam 64) is taken as group 0, so the   its width, which the interface          applied at both sizes (ERROR
                   fix refuses beams 32 to 63 alone at 4   specification states. Refusing every    exactly for 4 to 15 and 8 to
                   beams and 64 to 127 at 8 beams.         value from bit 3 up would need an OR    15, 16 taken as group 0).
                                                           of 29 data bits over several islands.
DR-24   serious    Taken into the nearest scan chain, the  The flop is cut into chain 15, which    Scan check and shift
                   new ``hclk`` flop can join a ``clk``    holds the ``hclk`` registers, between   simulation through every
                   chain, since chains 0 to 14 pass the    two of its flops that are neither its   chain on the ECO layouts
                   ``clk`` registers of the crossing       first nor its last (specification,      (chain 15 of 303 flops);
                   there. Shift hold between ``clk`` and   section 15.4).                          sign-off slack in shift at FF.
                   ``hclk`` is cut, so that link would
                   never be timed.
DR-25   serious    The testbench knows a block's ID by     The speed grade's top module stays      Whole sign-off run of the speed
                   its top module name, so a top module    ``sorrel_bpe``, and the design define   grade (lock, design, bench,
                   named ``sorrel_bpe_1g25`` would read    ``BPE_PIPELINE_1G25`` of its design     coverage, mutants at 800 ps with
                   no ID and fail the ID checks of every   description selects its pipeline        the define, runs/signoff_1_7.rst)
                   run.                                    (specification, section 16.1).
DR-26   serious    Only the clock, the stream and report   One period setting in the design        Placed worst paths at 800 ps
                   budgets and two bounds were to follow   description drives every derived        with the crossings group at or
                   the period. ``rst_n`` at 444.4 ps       figure (``constraints/period.tcl``):    above 0 (runs/speed_grade_1_7.rst);
                   fails its 800 ps bound by about 18 ps,  both SDCs, synthesis, the hand-off      model and pair reports at 800
                   the shift crossing bound, the model     SDC and its bad input, the model,       ps; ``make BLOCK=sorrel_bpe_1g25
                   and pair checks and the hand-off SDC's  pair, injection and four-state runs.    test-check-handoff-sdc``; no
                   bad input stay at 888.8 and 444 ps.                                             888.8 or 444 left in a script
DR-27   serious    The frozen check against the new        make builds ``sorrel_bpe`` before the   Frozen check (pins, pin order,
                   ``sorrel_bpe`` layout proves no         speed grade's sign-off. An own check    ports, outline) in the speed
                   drop-in for the row that holds r24e1,   compares the two hand-off LEFs (size,   grade's whole run; ``make
                   and its start file does not exist on    every pin's layers and shapes, supply   check-lef-dropin
                   a clean build unless ``sorrel_bpe`` is  pins), and the release record holds     test-check-lef-dropin``; the r24
                   built first.                            the new layout's pins to r24's.         comparison in
                                                                                                   runs/release_1_7.rst
DR-28   serious    The draft ceiling of 120,000 cells was  The ceiling is 100,000, twice the       ``signoff validate`` of the
                   twice an estimate that is already       planned 50,000 of ``sorrel_bpe``, and   locked limits; they differ from
                   r24's count with spares.                the placed trial gives the estimate.    ``sorrel_bpe``'s only in the
                                                                                                   period, the stream and report
                                                                                                   budgets and the header
DR-29   serious    4 ``hclk`` periods plus 3 + 1 ``clk``   Derived again with the overlap of the   Bench run ``test=resets`` at 800
                   cycles give 16.5 cycles at 800 ps,      synchronizers (specification, section   ps in the whole run; reset phase
                   while the SoC and the testbench hold    9.2): 11 cycles at 800 ps, so 16 hold   sweep of 16 cycles over 250
                   ``rst_n`` low for 16.                   at every phase and the handshake        phases of ``hclk`` (``make
                                                           stays.                                  reset-phase test-reset-phase``)
======  =========  ======================================  ======================================  ===============================


2 Findings of the Mutant Check and the Proofs
=============================================

The mutant check of release 1.1 left two mutants alive, and release 1.3
followed them with new runs and proofs. The table lists what was found, in
the same form as the review items.

======  =========  ======================================  ======================================  ===============================
Item    Severity   Failing case                            Fix or reason                           Covered by
======  =========  ======================================  ======================================  ===============================
V-1     moderate   No run raised MASK_REJECT, so the       A fault-injection run forces the        The injection run (``make
                   check of the port mask at the take was  holding set's mask while a request is   inject``, ``make
                   never tested, and a mutant that read    pending. A proof shows that the ports   inject-verilator``) and the
                   ERRORS1 bits 11:10 as zero survived.    cannot raise the event.                 proof ``mask_legality``
V-2     moderate   The order of the two resets at          The Sorrel-BPE Specification, section   The proof ``mask_legality``,
                   power-up was not stated. A compute      9.4, requires ``hresetn`` to be         whose start assumption is
                   reset that ended before the fabric      sampled low before ``rst_n`` rises.     this order
                   reset acted, with ``clk`` stopped, let  The RTL is unchanged.
                   a request left from power-up take a
                   holding set that was never applied.
V-3     moderate   The bench never read STATUS.PENDING as  Bench run ``test=counters``, with five  Bench ``test=counters``
                   1, nor LIST_SLOT bit 7, and took only   counters held at 255 and compute
                   one counter to 255, so faults in those  resets that clear them.
                   bits and in saturation were unseen.
V-4     none       A lane's comb sums lose the compute     No fault. The reset term follows the    Proofs ``lane_ctrl``,
                   reset in their load (mutant 98), and    rule of R2-2 for every functional       ``store``, ``power``,
                   no run can see it.                      gate. The sums have no reset and need   ``accum`` and the structural
                                                           none, because the first sample of       check ``cone``
                                                           every PRB starts them from zero.
======  =========  ======================================  ======================================  ===============================
