Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it.
Each row below is a fault that was shown with a failing case, the change
that followed, and the test or run that covers it.
Rows R1 to R10 come from the first round on the plan, and rows S1 to S4 from
a second round on the plan and requirements.
Rows P1 to P6 come from a round on the port register clocks of release 1.6
(implementation plan, sections Port register clocks and Scan), worked from
the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A band eight columns wide on each side of an edge gives a tile three
       blending pairs and then a plain pair. With holds before issue the
       plain pair resolves 17 cycles after its input register (limit 16),
       and blending pairs in a long band reach 20 (limit 19).
     - high
     - A screen-space tag as a job leaves the tile input queue, and one
       empty slot after each tagged job, so no job waits after the input
       register. Latency is 14 cycles, or 15 with a second fetch.
     - Latency assertions in the tile, in every run; bench runs
       ``test=bands`` (bands over several beats) and ``test=virus``.
   * - R2
     - With bump columns of one rail 100 um apart, a bump over a bank band
       feeds four buffers and their drivers, about 10 mW per rail bump, and
       reads about 2.3% of drop against a 1.6% share.
     - high
     - Checkerboard bumps, M9 straps of both rails under every pad,
       continuous M8 straps of both rails along bank and logic bands, M5
       straps onto the buffers' rails. Shares moved to 0.6% in the tile and
       1.8% at the top.
     - The top's IR estimate on the first floorplan, then sign-off's IR
       check at both levels.
   * - R3
     - The host writes word 20 and then word 21, and a span accepted
       between the two acknowledges uses new bounds with the old origin. A
       write granted during a load of its row, after that word was read,
       leaves the old word in the table once the load clears the reload
       flag.
     - medium
     - Word ``2d`` is staged and both words are committed together. The
       commit sets the reload flag and the first read of a load clears it.
     - Bench run ``test=desc``, writing descriptors of the loaded row during
       traffic and during a load, every pixel checked against the model.
   * - R4
     - A region two columns wide with one-column bands needs three fetches
       for one pair, a scale of 1.5 puts two words in one bank, and a band
       on the row's outer edge names a neighbour outside the table.
     - medium
     - Column bounds are multiples of 8, bands at most 4 columns, scales
       clamped to 1.0 at table load, outer-edge bands ignored.
     - Bench run ``test=bands`` with narrow regions, scales above 1.0 and
       outer bands; the tile's assertion that no bank is read twice in a
       cycle.
   * - R5
     - A fill accepted two cycles before BIST starts lands after the march
       has written the word, so a good buffer reads as failed. Lane reads
       hold the read ports, and the march overwrites texels that accepted
       spans need.
     - medium
     - BIST lowers both ready outputs, drains the fill path and the tiles,
       then runs. Afterwards row tables are invalid and memory contents
       undefined.
     - Bench runs ``test=bist`` (start in mid-traffic) and
       ``test=bist_stuck`` (a stuck bit in one buffer model); BIST
       simulation on the final netlist.
   * - R6
     - ``core_rst_n`` falls and ``span_ready``, a synchronously reset
       register, stays high until the next edge, where the producer hands
       over a span that the input register then discards. After release,
       ``span_ready`` rises while the tiles are still held.
     - medium
     - Each ready output is its ready register gated by the synchronized
       reset of its domain. ``span_ready`` and ``fill_ready`` rise only
       after the tile reset pipeline has released the tiles.
     - Bench runs ``test=reset_core``, ``test=reset_reg`` and
       ``test=reset_both``, at the minimum lengths, in mid-traffic and in
       each cycle of a register transfer, with a transfer offered in the
       first cycle after each reset.
   * - R7
     - At scale 1.0 with a half-texel origin, 56 pixels need 60 filled
       texels per row, so one eye's 8 texels a cycle give 7.5 pixels a
       cycle. One fill address for both eyes forces their words to one
       address.
     - medium
     - A fill address for each eye. Texels of zero weight need not be
       filled. The specification states the bound of one new texel per
       pixel at 16 pixels a cycle.
     - Bench run ``test=workload`` streams its fills while it measures
       ``pixels_per_cycle``.
   * - R8
     - In the virus every pair blends, so the tile front end runs at half
       rate. Counting multiplier activity alone, the virus reaches about
       0.85 times the sustained workload.
     - medium
     - The neighbour transform is clock-gated by the edge tag. The
       sustained workload carries image-like content, and the virus
       full-swing random texels at scale 1.0 with fill and bus data
       inverting every cycle.
     - Power ratio from the first placed netlist, then from the final
       netlist.
   * - R9
     - The buffer's Liberty also states 0.013 pJ per data and address
       transition and 128.9 uW of leakage, about 0.64 mW a buffer under
       the virus on top of the 2.5 mW estimate.
     - medium
     - The run-time copy of each macro view keeps its timing and drops
       every power group and the leakage.
     - Sign-off's power figures show macro power equal to
       32 x 2.5 + 2 x 1.0 mW.
   * - R10
     - At FF a register's clock-to-output is 26 to 34 ps, while a macro
       input needs 55 ps of derated hold plus 10 ps of uncertainty. With
       balanced clocks about 2,700 macro pins miss hold by 7 to 36 ps.
     - medium
     - The macros' clock pins are tapped about 50 ps ahead of the register
       leaves.
     - Flat timing at FF, and the hold-buffer count of the first routed
       top.
   * - S1
     - Regions A and B meet at column 64. For the pair at X = 62, A's
       texels lie in surface tile 3 and B's in tile 19 with equal low
       coordinates. The word address uses only the low four bits of the
       tile index, so both fetches read the same words, and one side of the
       blend always uses wrong texels.
     - high
     - Each descriptor carries a 4-bit window offset that is added to the
       low tile-index bits of the word address. Software chooses offsets so
       that different texels read by one span never share a word.
     - Bench run ``test=bands`` with two regions whose texels share low
       tile-index bits, kept apart by their offsets.
   * - S2
     - Span A's last jobs wait in the tile input queues while
       ``pix_ready`` is low. Span B names another grid row, and the table
       load through ``rgn_*`` overwrites the descriptors that A's queued
       jobs still need.
     - high
     - A job credit is returned when the job leaves the input queue, and a
       table load waits until every credit of that eye is back and four
       more cycles have passed, so the last job has passed region select.
     - Bench runs ``test=desc`` and ``test=backpressure`` (grid-row
       changes during long output stalls); the tile's assertion that no
       table write arrives while it holds a job before region select.
   * - S3
     - Region B starts at column 64 with ``u0`` = 32 and scale 0.5. Pixel
       62 lies in region A's right band, and B's transform gives u = 31,
       before B's origin. In a packed surface that texel can belong to an
       unrelated region.
     - medium
     - The specification requires a rendered margin around each region,
       covering the widest band at the region's scale plus one filter
       texel, with ``(u0, v0)`` inside it.
     - A rule for the producer. Bench stimuli keep the margin.
   * - S4
     - ``pix_ready`` stays low until the output queue's credits are used
       up. Jobs in stages 0 to 3 still advance, and the first to reach an
       output-credit check at issue must wait, so the job behind it is
       overwritten or, with a stall, latency passes the limits.
     - high
     - The output-queue place is reserved before a job leaves the tile
       input queue, and issue makes no credit check. The output queue holds
       every reserved pair.
     - Bench run ``test=backpressure`` with long output stalls; the tile's
       latency and queue-overflow assertions.
   * - P1
     - About 1,160 port registers lead the mean by 35 ps at FF and up to
       60 ps at SS, beyond the port skew rule of 30 ps on the mean, and
       the architecture counts port timing from the port registers' mean,
       which the leads would move about 18 ps earlier at FF.
     - high
     - None to the design. Sign-off's port budgets count from the mean of
       every register of the clock, which the 1,159 leading registers move
       by under 4 ps, and the four groups are listed as registers clocked
       apart for pin timing, with their reason. The other port registers
       stay within 15 ps of the mean at every corner.
     - Sign-off's clocks check (port skew of the 997 other port registers,
       15.0 ps at SS) and slack check; run record Release 1.6.
   * - P2
     - With a lead of about 29 ps the worst port bits stay 13 to 35 ps short
       of hold, and the fill stage's next registers, which kept 27 ps, lose
       the lead, so the hold buffers would move rather than go.
     - high
     - The leads are kept, and every hold buffer that a later stage no
       longer needs is recovered. The census counts the buffers by the
       pins that they serve.
     - ``make hold-census`` on the trial and release layouts (run record
       Release 1.6, section Census).
   * - P3
     - The latest tile register 30.5 ps after the mean at SS, a 60 ps lead
       and 10 ps of spread give 100.5 ps of register skew.
     - medium
     - None to the bound, which is on a group's mean lead at SS; its latest
       register may pass it by the group's spread (60.5 ps at most in the
       release). The skew is measured over every register rather than
       summed.
     - Flat timing's register skew at both corners (``make flat-timing``,
       limit 100 ps): 86.5 ps at SS and 57.1 ps at FF in the release run.
   * - P4
     - ``span_ready`` and ``pix_valid`` are driven by registers of the
       span and ``pix_ready`` groups, so those two outputs launch early and
       lose the lead from their output hold at FF.
     - medium
     - Their output hold is repaired like any other endpoint.
     - Sign-off's slack check (output hold in both modes at FF); the
       census of output-port hold buffers.
   * - P5
     - A scan hop from a group register to a register at the mean, or into
       a tile's chain, loses the lead and about 12 ps of derate, about
       27 ps short at FF in both modes, and the tile's ``scan_in`` minimum
       assumes at most 15 ps between driver and tile.
     - medium
     - The hops are repaired with hold buffers, one at 369 of the 431
       buffered hops of the trial layout, where a lockup latch would cost
       more area. Flat timing judges the hops into the tiles.
     - Flat timing in shift mode at FF (hold across tile edges), sign-off's
       hold in shift mode, and ``make scan-shift`` on the final netlist.
   * - P6
     - The plan gives a 35 ps lead at FF in its table and "near 30 ps" in
       its text, 65 and 66 ps for the same shortfall, and 20 ps for
       ``pix_ready`` where the layout reaches 16 ps.
     - low
     - One set of figures in the plan and the sign-off configuration: the
       aims, and the leads that the layout reaches, quoted from its run.
     - Run record Release 1.6; the flow's port clock report.
