Design review findings
======================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the case that fails, its severity, the fix
or the reason for none, and the test or run that covers it. Bench runs are
named as ``+test=`` runs of the top-level testbench; the results of each run
are kept in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The tag word has no valid bit. A key loaded only in way 0 leaves way 1
       with tag 0 and vector 0, and every absent key hashes to search key 0 with
       tag 0, so non-VXLAN frames take vector 0 instead of the wildcard.
     - Loading rules: a one-key word repeats its key in both ways, the two tags
       of a word differ, way 0 wins a double match, the vector is written
       before the tag.
     - ``review`` run: absent keys against a one-key word at search key 0, and
       a word shared by two search keys.
   * - DR-2
     - serious
     - A rule on one VNI and inner TCP port 443 over 1,000 flows needed a key
       per flow, because conditions 3 and 7 held source ports.
     - Condition 3 is outer protocol, UDP destination port and VNI; condition 7
       inner protocol and destination port; source ports are in condition 8.
     - ``review`` run: one rule over many flows with varied source ports.
   * - DR-3
     - serious
     - Gap, jitter, bin and increment after a memory read and the bypass do
       not fit one cycle at SS.
     - Arrival words are read two edges earlier; the gap in one cycle, jitter
       and bin in the next; bin words take only the bypass and an increment.
     - Placed timing of the statistics engine at SS; ``stats`` run.
   * - DR-4
     - serious
     - A 16-bit previous gap gives the wrong jitter for gaps above 65,535 ns.
     - The record keeps a 40-bit previous gap; binning starts at a rule's third packet.
     - ``stats`` run with gaps above 65,535 ns.
   * - DR-5
     - minor
     - Hits A, B, A: the second A reads at the edge of the first A's write and
       a single bypass register then holds B.
     - The bypass covers the two younger updates, youngest first.
     - ``stats`` run with alternating rules.
   * - DR-6
     - serious
     - A synchronizer on HRESETn keeps the bridge in reset for the first
       address phase, which completes OKAY and is lost.
     - ``ahb_hresetn`` is the fabric half's synchronous reset, synchronized
       only into the core domain.
     - ``reset_fab`` run: a write in the first cycle after release, read back.
   * - DR-7
     - serious
     - A 16-bit bin fills at line rate in 55 us, and only the core reset clears it.
     - A snapshot request can clear counters and bins in the same update.
     - ``stats`` run: snapshot with clear, then a second snapshot.
   * - DR-8
     - minor
     - A reset pulse shorter than a ``clk_fab`` period can clear one side of
       the handshake before the other sees it.
     - Both resets stay low for at least four ``clk_fab`` periods (10 ns).
     - ``reset_core`` and ``reset_fab`` runs use the minimum width.
   * - DR-9
     - serious
     - A size check of 1.5 times the planned size would pass a slice of
       180,000 cells.
     - The locked counts are 80,000 and 40,000, so the ceilings are twice the estimates.
     - Sign-off size check at each synthesis.
   * - DR-10
     - minor
     - Only the base budgets are locked, so an ECO constraint file left at the
       base budgets would pass.
     - None now: the ECO revision gets its own locked limits when it is scheduled.
     - ECO sign-off configuration.
   * - DR-11
     - serious
     - The header pins were wired straight to the slices with no top cell
       between, while every port needs a buffer.
     - A column of rows west of the slices holds the 4,356 header port buffers.
     - ``signoff run --early`` and the electrical check at the top.
   * - DR-12
     - minor
     - At 10 conditions a memory column would be 264 um tall in an outline of
       about 260 um.
     - At 9 or 10 conditions the tag memories move to the address-table column.
     - Floorplan run at the chosen ``NUM_CONDITIONS``, if it is not 8.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-13
     - serious
     - The top's drop analysis saw no current from the slices, whose memories
       alone draw 192 mW through the top's M7 straps, so each level could pass
       its 1.5% while the sum exceeds 3%.
     - The top's drop analysis carries each slice's whole power from the
       slice's own run, and the M7 straps are sized from that total.
     - Top sign-off ``ir`` check once the top is routed (not run yet).
   * - DR-14
     - serious
     - A snapshot with clear zeroed the packet count, the only field that told
       the third packet, so a rule polled every two packets never showed
       jitter, and a clear of the windowed byte count could hide a microburst.
     - A 2-bit packets-seen field, taken from the packet count, survives a
       clear; clear zeroes only the packet, byte and microburst counts and the
       bins.
     - ``stats`` run: jitter and microbursts across a snapshot with clear.
   * - DR-15
     - serious
     - The host could not tell when a snapshot copy was done, so under heavy
       traffic it could read the previous rule's record or overwrite a pending
       request.
     - A busy bit for each port, set by the request and cleared when the 14
       words are copied; a request while busy gets ERROR.
     - ``ahb`` run (request while busy) and ``stats`` run (polling).
   * - DR-16
     - serious
     - Port budgets had no clock reference, so a neighbour aligned to the
       ``clk_core`` pin could miss headers by the clock insertion delay.
     - Port delays count from the mean clock arrival at the port registers,
       that arrival is published for each corner, and matching it is an
       integration requirement.
     - Sign-off ``clocks`` and port-budget checks; the published arrival comes
       with the hand-off views (not built yet).
   * - DR-17
     - serious
     - A key with some of its fields missing had two readings (whole key zero,
       or only the missing fields zero), so the host's compiler and the slice
       could hash different keys.
     - Each key carries a presence bit for each header that can be missing
       while the rest is present, and only missing fields read as zero.
     - ``parse`` run: untagged inner frames, outer TCP, untagged outer frames.
