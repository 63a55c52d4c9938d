Saturating batch counter, trial
===============================

This trial wires the lane's batch counter (``BATCHES``, ``u_status.counter[5]``)
to hold at 0xFFFFFFFF instead of wrapping, using only the spare cells and
metal of a routed lane. It is a trial of the metal-only change in the plan,
section Spare cells and metal-only changes, and is not part of a release.

``rtl.patch`` gives the RTL that the rewired lane must equal. In
``sge_lane_status`` the batch counter counts only while it is not all ones.
The other counters still wrap.

Rewiring
--------

The counter's flops give only QN, so all ones is found on the inverted bits.
Every cell comes from the counter's two spare clusters, ``spare_batches_a_*``
and ``spare_batches_b_*``, which the flow places at the two halves of the
counter's flops.

================ ======= =====================================================
Cell             Count   Inputs and output
================ ======= =====================================================
NOR4xp75         4 + 4   QN of four flops, high when those four are ones
NAND4xp75        1 + 1   The four NOR4 outputs of its half, low when that
                         half's 16 bits are ones
NOR2x2 (a)       1       Both NAND4 outputs, gives ``eco_batches_saturated``
OR2x2 (a)        1       QN of ``u_ranges.batch_event`` and saturated, gives
                         the active-low event ``eco_batches_event_n``
INVx2 (a)        0 or 1  The gated event of the other sense, only where a
                         load below an inverter needs it
================ ======= =====================================================

All ones does not depend on the order of the bits, so the flops are given to
the eight NOR4 by a minimum-cost assignment of the distances between cell
centres, four to each. The spare report assigns them the same way (up to
swaps between equal distances), so its distances hold for the change.

The script follows the event flop's QN through the buffers and inverters
that repair put in. A load whose logic reaches only the counter's D inputs
moves to the gated event of its net's sense. A buffer or inverter that also
feeds other ends (often a scan input) is followed to its own loads. Any other
load whose logic reaches both the counter and other registers stops the
script, since no rewiring of one net could gate it. In the routed lane the
batch event has two inverters that reach only the counter, and a scan input
that stays.

The spares' inputs are taken off their tie nets. Spares and tie nets are
dont_touch, which refuses a connection, so the script clears dont_touch on
each cell and net it rewires and sets it again once the wiring is done. The
wires of every touched net are removed, and only those nets are routed again,
globally and in detail. The script fails if any cell was added, removed,
resized or moved, fill cells included.

Building
--------

``make eco-trial`` patches a copy of ``rtl/`` and ``tb/`` in
``build/saturate_trial/tree``, synthesizes the patched lane into
``build/saturate_trial/sge_lane/synth``, and copies the routed lane named by
``ECO_START_RESULTS`` (default: this tree's own ``build/sge_lane`` results) to
``build/saturate_trial/start``. The change is written as the fill stage of
the flow variant ``saturate_trial``, and the flow's final report and layout
merge then give ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
under ``build/saturate_trial/sge_lane/results``.

The start's own files are never written. The target takes SHA-256 sums of the
start's final layout files and of its abstract views (``ECO_START_VIEWS``,
by default the ``abstract`` folder beside the start's results) before and
after the trial, also when the trial fails, in
``build/saturate_trial/start_outputs.before.sha256`` and ``.after.sha256``,
and fails unless the two lists are equal.

``signoff/sge_lane_saturate_trial.toml`` judges the result. It takes the
resynthesized netlist for the equivalence check and is frozen against the
copied start's DEF with ``base_layers``, pins and outline.
