Units and their connections
===========================

The block is one level, ``ofdr``, built from the units below. All of them
but the bus side of the host bridge run on ``clk`` and share the internal
reset ``reset_n`` (``rst_n`` after its synchronizer, bypassed in scan
mode). Widths are in bits. Complex values travel as separate 16-bit
two's-complement real and imaginary parts.

=============== =================== ==============================================
Instance        Module              Files
=============== =================== ==============================================
(top)           ``ofdr``            ``rtl/ofdr.sv``
``u_frontend``  ``ofdr_frontend``   ``rtl/ofdr_frontend*.sv``
``u_buffer``    ``ofdr_buffer``     ``rtl/ofdr_buffer*.sv``
``u_fft``       ``ofdr_fft``        ``rtl/ofdr_fft*.sv``
``u_lane[k]``   ``ofdr_lane``       ``rtl/ofdr_lane*.sv`` (``u_lane[k].u_unit``)
``u_results``   ``ofdr_results``    ``rtl/ofdr_results*.sv``
``u_host``      ``ofdr_host``       ``rtl/ofdr_host*.sv``
``u_broadcast`` ``ofdr_broadcast``  ``rtl/ofdr_broadcast.sv``
=============== =================== ==============================================

Each lane sits in a generate block, so its unit is ``u_lane[k].u_unit``
and its spectrum memory ``u_lane[k].u_unit.u_spectrum``.

Shared wrappers, one module a file:

- ``ofdr_sram_1p512x64`` and ``ofdr_sram_2p512x32``, ``ofdr_sram_2p256x32``
  around the kit's macros (``A_DLY``/``B_DLY`` tied 1, BIST inputs 0,
  read data registered in the first flip-flop after the pins, inside the
  wrapper, so read data appear two edges after the address);
- ``ofdr_clock_gate`` around ``sg13g2_slgcp_1`` (``GATE`` enable, ``SCE``
  from ``scan_en``);
- ``ofdr_sync`` a two-flip-flop synchronizer;
- ``ofdr_reset_sync`` the release synchronizer of ``rst_n``;
- ``ofdr_revision_bit`` one bit of the metal revision, a tie-high and a
  tie-low cell of which one is connected (``u_host.u_registers.g_revision[i].u_bit``).

Spare cells belong to no unit. The layout adds 94 clusters of 29
cells (2,726 cells, 34,622 um2, 1.09% of the standard-cell area, run 038), named ``spare_<cluster>_<cell>_<index>``, after the first
global placement (specification, Spare cells and metal revision). Their
188 flip-flops are on the ``clk`` tree and in the scan chains.

Front end to buffer
-------------------

=================== ===== =====================================================
Signal              Width Meaning
=================== ===== =====================================================
``point_valid``     1     a point reaches the buffer at this edge
``point_first``     1     it is the first point of a sweep (the mark point)
``point_re/im``     16    the point
``sweep_mark``      1     the next sweep's first point follows at the next edge
``point_skips``     2     crossing events skipped, counted at this edge (0-2)
=================== ===== =====================================================

``sweep_mark`` is 1 exactly one edge before the edge with ``point_first``.

Buffer to transform
-------------------

The buffer reads an accepted record word by word, word ``bitrev9(j)`` for
j = 0 to 511, one word every second edge. The first pair is presented at
commit + 3.

=================== ===== =====================================================
Signal              Width Meaning
=================== ===== =====================================================
``pair_valid``      1     a pair is presented at this edge
``pair_first``      1     j = 0
``pair_a_re/im``    16    point bitrev9(j) (zero beyond the record's count)
``pair_b_re/im``    16    point bitrev9(j) + 512 (zero beyond the count)
``pair_sweep``      8     the record's sweep number
=================== ===== =====================================================

Buffer to results
-----------------

One edge after an accepted commit edge c, ``commit_valid`` is 1 for one
edge (it is registered) with the trailer fields ``commit_sweep`` (8), ``commit_count`` (11),
``commit_rdrop`` (4), ``commit_pdrop`` (12) and ``commit_pskip`` (12). ``last_sweep`` (8) gives the host the number of the
last accepted sweep and ``status_rdrop`` (4) the rdrop field of its
trailer (STATUS[27:24]). Both are loaded at the accepted commit edge and
cleared by the reset.

Transform to lanes
------------------

``u_fft`` sends the bins of a record in natural order, one an edge, with
``bin_valid``, ``bin_first`` (bin 0), ``bin_index`` (10), ``bin_re/im``
(16) and ``bin_sweep`` (8). The broadcast adds a register stage half way
(in the top) and one at the input of each lane.

Lane to results
---------------

Each lane has ``result_valid`` with ``result_word`` (64, the whole gate
result word, lane field included) and ``result_ready`` from
``u_results``. A word is taken at an edge where both are 1, and the lane
holds it until then. ``result_ready`` is registered and does not depend
on ``result_valid``. A lane holds at most two words; the arbiter serves
lanes in turn and never starves one. At its sweep boundary a lane reports
``frozen_valid`` with ``frozen`` for the sweep number ``frozen_sweep``.

Host to lanes
-------------

=================== ===== =====================================================
Signal              Width Meaning
=================== ===== =====================================================
``table_write``     1     write shadow entry ``table_entry`` (5)
``table_enable``    1     entry enable
``table_start``     10    entry start bin
``table_read_data`` 11    {enable, start} of entry ``table_entry`` (shadow)
``commit_request``  1     start the commit check (one edge)
``commit_busy``     1     check running
``commit_pending``  1     checked table waiting for the boundary
``reject_mask``     32    entries rejected at the last commit
``freeze``          1     freeze request level
``power_shift``     5     from CONTROL
``boundary_frozen`` 1     frozen state latched at the last boundary
``spectrum_read``   1     read word ``spectrum_address`` (9) on port B
``spectrum_data``   32    read data
``spectrum_done``   1     read data valid
=================== ===== =====================================================
