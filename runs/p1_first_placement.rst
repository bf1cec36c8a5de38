Run p1: first synthesis and placement
=====================================

The first integration of every unit was synthesized with the flow's
settings (slow corner, LVT first with SLVT allowed, no adder map, ABC for
delay at 889 ps, hierarchy kept) and placed on the outline of the plan, a
core of 322.0 x 248.1 um, with the macros placed by script along the data
flow. The run used NUM_CORES = 8. Synthesis took 12 minutes, the floorplan
6, and global placement 37, most of it in the timing-driven iterations.

Size
----

The block came out at about 2.5 times the planned size. The counts below
are from ``make place-report``, which counts the cells under each
first-level instance of the synthesized and of the placed database.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesis
     - Placed
     - Plan
   * - ``u_feq``
     - 55,120
     - 54,935
     - 13,000
   * - ``u_fft`` with its three twiddle tables
     - 47,777
     - 45,498
     - 25,000 (with the split's tables)
   * - ``u_split`` with its two twiddle tables
     - 25,149
     - 23,861
     - 6,500
   * - ``u_regs``
     - 11,163
     - 10,574
     - 4,500 (with ``u_ahb``)
   * - ``u_fq0`` to ``u_fq3``, ``u_tm0``, ``u_tm1``, ``u_lb0`` to ``u_lb3``
     - 12,822
     - 12,271
     - part of the hold buffers
   * - ``u_ingest0`` to ``u_ingest3``, ``u_load``, ``u_seq``
     - 8,735
     - 8,390
     - 6,000
   * - ``u_passthru``, ``u_tone_out``, ``u_ahb``, synchronizers
     - 2,935
     - 3,237
     - 1,100
   * - port and repair buffers
     - 0
     - 1,451
     -
   * - total standard cells
     - 163,701
     - 160,227
     - 66,000

The equalizer and the split hold most of the excess. Their multipliers are
built as Booth rows with carry-save vectors held in pipeline registers, so
each product costs four rows of flip-flops, and the equalizer carries 5,054
flip-flops against about 1,500 that its data path needs. The standard-cell
area is 20,086 um2 against the estimate of 11,000 um2, so the starting
utilization on the plan's outline is 63.2%, not 52%. At 52% and 1.3:1 the
core must be about 355 x 273 um.

Timing
------

Slow corner, mode ``func``, placement parasitics, ideal clocks:

.. code-block:: text

   worst setup slack, slow corner: -323.3 ps, total negative -269542.8 ps
   worst hold slack, fast corner: -17.5 ps

All but three of the 1,056 failing endpoints are in the equalizer and end
in ``update_pair``. The worst path runs from a token register with a fanout
of 45 through the coefficient add with its rounding and saturation (a chain
of twelve ``MAJx2`` cells), then through the slot and lane selects into the
pair register, all in one cycle:

.. code-block:: text

   u_feq/scaled_token[20]/QN        108.3 ps
   u_feq/place26211/Y (fanout 45)   185.1
   ... twelve MAJx2 ...             737.9
   u_feq/update_pair[994]/D        1170.5   required 847.2   slack -323.3

The other three are in the FFT's third twiddle table, at -9.5 ps, where the
octant fold and the table lookup share one stage.

Decisions
---------

* The equalizer's update stage is split in two, with the four updated lanes
  registered before they are merged into the pair register.
* The outline grows to 356.0 x 274.1 um (core), which gives 52% starting
  utilization at the synthesized area of this run. The macros keep their
  places relative to the north edge and the south channel grows to about
  107 um.
* The cell count stays as a pending item against the planned size until
  the equalizer and the split are rebuilt with smaller multipliers.

Not checked in this run: clock tree, routing, and the IR drop, whose first
figure (about 40% on the typical corner) came from a grid with an error and
was not used.
