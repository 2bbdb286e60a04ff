Tellurite-DET units
===================

The RTL is one module per file in ``rtl/``. This document gives the units,
the signals between them and the conventions that they share. Stage counts
are what the RTL implements today. The output scheduler hides them, because
a symbol leaves at a fixed ``LATENCY`` after acceptance however deep the
pipeline is, as long as the decode is ready in time.

Conventions
-----------

* One clock per module, named ``clk`` (``hclk`` for the AHB side), rising
  edge. Only the SRAM wrappers use the falling edge, for the macro inputs.
* Resets are synchronous and active high inside the block (``rst``), from
  ``det_reset_sync``.
* Every register group with a load condition is clocked through
  ``det_clock_gate`` (the kit's ICG cell), with ``scan_en`` as its test
  enable. This covers registers that hold their value, counters and pointers
  that step on a condition, and data stages, which load only with the valid
  of the stage that feeds them.
* In release 1.3 each SRAM wrapper also clocks its macro through a
  ``det_clock_gate`` whose enable is the macro's masked chip enable and
  whose test enable is tied low, so the macro is clocked only in a cycle
  that reads or writes it and never in scan shift.
* A register that shows at a port or reads zero between answers (the output
  stream, ``ahb_hrdata``, ``reg_rdata``) has a gate that opens in every
  cycle in which its value changes, so it keeps the values of an ungated
  register in every cycle.
* You can let single-bit state registers of one unit and one clock share
  one gate. Its enable is the OR of their load conditions, and each
  register keeps its own hold logic, so it loads nothing new when the gate
  opens for another one. Examples are the sector and copy state of
  ``det_ctrl`` and the handshake state of ``det_cdc``.
* You can gate the source register of a crossing (``req`` and ``ack`` of
  ``det_cdc``), but it must drive the first synchronizer stage directly.
  A synchronizer stage is never gated.
* The SRAM wrappers gate their falling-edge address and data registers by
  the request, with the gate on the inverted clock and its output inverted
  back.
* Registers that load in every cycle by their function use the plain clock:
  synchronizers, valid, ``sos`` and ``eos`` flags that must clear, one-cycle
  pulses, status bits recomputed in every cycle and the free-running cycle
  count of ``det_reorder``. The size of a register is no reason to leave it
  ungated. The clock gate report (``make gate-share``) holds the layout
  against the list of these groups, with the reason for each, in
  ``scripts/ungated_registers.tsv``.
* Streams between units carry ``valid``, ``sos`` and ``eos`` with their data
  and have no backpressure. Every unit also drives ``busy`` while it holds
  any part of a sector.
* Every SRAM output is registered before use.

Units and streams
-----------------

====================  =============================================  ==========================================
Module                Function                                       Output stream
====================  =============================================  ==========================================
``det_ctrl``          Input handshake, sectors, framing, copies,     ``sym_*``: accepted symbol, registered
                      ``clk``-side registers
``det_window``        Five samples per reader, flush after           ``win_*``: ``win_x[59:0]`` (``x[i]`` at
                      ``eos``                                        ``6i+5:6i``), priors of bit *k*
``det_hidden``        ``N_HIDDEN`` neurons                           ``hid_*``: ``hid_h[8N-1:0]``, priors
``det_output``        Sixteen outputs, prior terms, saturation       ``bm_*``: ``bm_metric[127:0]``,
                                                                     ``bm[p][s]`` at bits ``8(4p+s)+7:8(4p+s)``
``det_acs``           Path metrics, survivors, step codes, final     ``st_*``: ``st_word[31:0]`` (one step),
                      state and differences                          ``st_final_state``, ``st_final_e0/e1``
``det_survivor``      Packs steps, four banks in rotation, pass      Pass requests to ``det_traceback``
                      requests
``det_traceback``     The pass engine, two steps a cycle             Decoded states and survivor words
``det_sova``          Tracers and reliabilities                      Decoded steps with their positions
``det_reorder``       Circular reorder buffer and output timing      ``out_*`` ports
``det_weights``       Weight banks, copy, weight registers           ``w_hidden``, ``w_output``
``det_ahb``           AHB-Lite slave, ID register                    Crossing requests
``det_cdc``           Request and acknowledge handshake              ``clk``-side register access
====================  =============================================  ==========================================

Weight registers
~~~~~~~~~~~~~~~~

``det_weights`` holds only the weights that ``N_HIDDEN`` uses:

* ``w_hidden[66N-1:0]``: neuron *j* at bits ``66j+65:66j``, with ``w[j][i]``
  at ``66j+6i+5:66j+6i`` and ``a[j]`` at ``66j+65:66j+60``. This equals bits
  ``66N-1:0`` of the set vector.
* ``w_output[96N+95:0]``: output *m* at bits ``6(N+1)m`` upward, with
  ``v[m][j]`` at ``6(N+1)m+6j+5:6(N+1)m+6j`` and ``c[m]`` at
  ``6(N+1)m+6N+5:6(N+1)m+6N``.

Clock-side register port
~~~~~~~~~~~~~~~~~~~~~~~~

``det_cdc`` presents each AHB access on the ``clk`` side as a one-cycle
request (``reg_req``, ``reg_addr[12:0]``, ``reg_write``, ``reg_size[2:0]``,
``reg_wdata[31:0]``), which ``det_ctrl`` answers with a one-cycle
``reg_done`` and ``reg_rdata[31:0]`` and ``reg_error``. Weight-store
accesses go on to ``det_weights`` over ``wmem_req``, ``wmem_write``,
``wmem_row[7:0]``, ``wmem_lane[1:0]``, ``wmem_strobe[3:0]``,
``wmem_wdata[31:0]``, answered by ``wmem_ack`` and ``wmem_rdata[31:0]``.

Flow control
~~~~~~~~~~~~

``det_ctrl`` takes ``bank_ready`` from ``det_survivor`` (the next bank in the
rotation is free) and ``blocks_ready`` from ``det_reorder`` (the block list
has room) and checks both only at ``in_sos``. It takes ``copy_busy`` from
``det_weights`` and the ``busy`` outputs of the network units to decide when
a copy may start.
