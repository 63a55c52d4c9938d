Coalesce revision
=================

The coalesce revision adds adjacent-run coalescing to the trim unit. In run
form, a surviving run whose value equals that of the segment's previous record
is added to that record's count instead of giving a record of its own. Dense
output is unchanged. The rule and the register map are in the plan, section
Revisions, and in the Interface specification.

The revision is kept as patches on the frozen tree, so the base RTL and
testbench never change:

============= ==========================================================
Patch         Contents
============= ==========================================================
``rtl.patch`` Coalescing in ``sge_trim``, the ``MERGES`` counter, the
              top's decode of seven lane counters and REVISION 0x00000200
``tb.patch``  Testbench changes for the revision, when present
============= ==========================================================

Design
------

The coalescing sits in stage 1 of the trim packer, beside the merge unit's
output register, and reads only registered intersections. The merge unit's
ready (``isect_ready``) is computed as in base, so the value compare never
enters the merge loop.

========================= ===============================================
Register                  Use
========================= ===============================================
``tail_value``            Value of the segment's last record
``tail_count``            Its count so far
``fill`` (now 5 bits)     Words in the open beat, 16 for a full beat of
                          records that is still open
``merge_event``           One pulse per merge, counted in ``MERGES``
========================= ===============================================

A record merges when it is in run form, the segment is open, the open beat
holds words, and its value equals ``tail_value``. The merged record is written
again in place, two words below ``fill``, with the sum of both counts. Records
repeat every two words, so the packer's rotate leaves them where they are and
only the write masks move.

A segment's first beat closes one cycle after its first record, as in base,
but takes no second record. A record that arrives in that cycle is placed as
if the first beat were full, so it starts the next beat. ``fill`` is zero when
the first beat leaves alone, which keeps the first record from growing. A
later beat that reaches 8 records stays open. The next record of another
value closes it and starts the next beat, and the segment's end closes it with
``out_tlast``. Both decisions depend on the data alone, so stalls on
``out_ready`` never change the records.

With ``sts_sel`` = 6 the lane returns ``MERGES``, 32 bits, wrapping and
cleared by a core reset. The top accepts lane counters 0 to 6, so offset
``0x18`` in a lane's window reads ``MERGES`` and ``0x1C`` ends with
``apb_pslverr``.

Building
--------

``make coalesce-tree`` copies ``rtl/`` and ``tb/`` to
``build/coalesce/tree/`` and applies the patches that exist, and stops on any
hunk that does not apply exactly. ``make coalesce-lane-synth`` and ``make
coalesce-top-synth`` run the synthesis of each level on that tree, with every
result under ``build/coalesce/``. After the lane's synthesis, ``make
coalesce-lane-prove`` proves its netlist equal to the patched RTL.

Changing the RTL patch
----------------------

The RTL patch is generated and must not be edited by hand. ``make
coalesce-edit`` copies the patched tree to ``build/coalesce/edit/``, where the
files under ``rtl/`` are changed. ``make coalesce-patch-rtl`` then writes the
difference of that ``rtl/`` from the frozen one back into ``rtl.patch``, with
paths ``a/rtl/...`` and ``b/rtl/...`` and no time stamps. The testbench patch
has its own script in this folder.
