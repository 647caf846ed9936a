RS3: release 1.1, make signoff from a clean checkout
====================================================

``make signoff`` ran once in a fresh clone of commit f1ee039, with ``build/``
an empty link to a folder under ``/var/cache``:

.. code-block:: text

   git clone <repository> rs3 && ln -s <empty folder> rs3/build && cd rs3
   make THREADS=12 signoff

Commit f1ee039 holds the recovered top (``runs/top-recovery.rst``) and the
figures of its record runs ST5 and TB4 in ``signoff.csv``; the commits after it
change documents alone. The make first ran ``check-pending`` (``pass: all 0
pending row(s) are tool rows``), then built both steppings of both levels from
the RTL to GDS with their views (every layout stage on its pinned eight
threads), ran the sign-off command with the release bars on ``vdfe_port``,
``vdfe_top``, ``vdfe_port_b0`` and ``vdfe_top_b0``, one after another at
``-j 12``, and then every own check, the hand-off check and the B0 proofs. It
started at 19:59:15 and ended at 22:40:53 with status 0, and took 2 hours 41 minutes 38 seconds (``real 161m37.875s``) in
all: 6 minutes of layout, 1 hour 28 minutes of the four sign-off runs (15, 33,
13 and 27 minutes) and 1 hour 7 minutes of own checks. A dry run of CI (``make -k
THREADS=2 ci`` in another fresh clone of f1ee039, with an empty ``HOME``,
35 minutes, status 0) ran beside it in its first 40 minutes. After it,
``.ci/run`` on commit 36fc3fa, which changes documents alone, in a fresh clone
with an empty ``HOME``, passed 10 of 10 steps in 12 minutes 54 seconds.

Layouts
-------

``cmp`` found all twelve final DEF, netlist and SPEF files of the four
configurations, and the four final GDS files, byte for byte equal to those of
the record runs ST5 and TB4 and of the partition's release 1.0 layouts. The
partition's six files carry the digests that ``release-rs2.rst`` keeps for
release 1.0. The digests of RS3's files (``sha256sum``):

.. code-block:: text

   2f88a8683a4a27ba940e3b729c4e96957d18939d9bc3acf076fcf4570aef89c3  vdfe_port/final.def
   09acc6c9b87df8923b14b1a4ab890358d4694d315055620cf4c948eadb805dc4  vdfe_port/final.v
   ef39992d855bd61b199b555ea8f8da602ba792a801829d073b07a56c0ab6ad7e  vdfe_port/final.spef
   a2b7e62598bdf612499d50231ab18d668d2e221025652185c799401875b64e92  vdfe_port_b0/final.def
   82249845b77060f1c6549bb346a60067fcc57fd590b57954357c1f6724dcf262  vdfe_port_b0/final.v
   c0016491c6ed37cd28d55670401beead578369d98872d3bbc425abf40942ec70  vdfe_port_b0/final.spef
   148a405f44a8d0a5449a670b5ebdc0c36f9e90f93dee15d409f1ad9131450968  vdfe_top/final.def
   f7e7772f6fda36af94647123f724b96776c6707ab9ec564415ae169593a12069  vdfe_top/final.v
   a453cd4713b605882faf9093971fa744ffe78f0482c4db96aee82c4a809db00f  vdfe_top/final.spef
   3ef61e0f7e28c2338c2877c3b4e2445d47af850c545e7376d092dda8beac0ec7  vdfe_top_b0/final.def
   4039a284fb1f2b6a21f80125f4d36a8afab426175fb200976af82626c62667d3  vdfe_top_b0/final.v
   c6efc19c36df30df3d4898471851d32c373acc83051a383123db963ac37bb96c  vdfe_top_b0/final.spef

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vdfe_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vdfe_port_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdfe_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

All four are under the release bars. The lock check passed in each run, and
each record check passed against ``signoff.csv`` (20 or 21 figures). The B0
top's electrical check passed all 13 items, its six slew items among them:

.. code-block:: text

   PASS  electrical   13 of 13 items passed

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - vdfe_port
     - vdfe_top
     - vdfe_port_b0
     - vdfe_top_b0
   * - setup slack, SS
     - +39.8 ps
     - +104.5 ps
     - +39.8 ps
     - +104.5 ps
   * - hold slack, FF
     - +11.5 ps
     - +5.5 ps
     - +8.2 ps
     - +7.3 ps
   * - IR drop, worse supply
     - 0.24%
     - 1.39%
     - 0.26%
     - 1.40%
   * - power, full load, TT
     - 17.7 mW
     - 152.5 mW
     - 17.8 mW
     - 153.6 mW
   * - cell area
     - 4,315.5 um2
     - 3,144.3 um2
     - 4,355.7 um2
     - 3,257.9 um2
   * - die area
     - 10,269 um2
     - 114,810 um2
     - 10,269 um2
     - 114,810 um2
   * - lines / branches covered, mutants caught
     - 99.2% / 97.6%, 30 of 30 and 19 of 20
     - the same
     - the same
     - the same

Own checks
----------

``make -k flat scan-shift-port scan-shift-top xcheck-port xcheck-top
check-floorplan slvt-share latency idle-power hold-buffers-top-a0
check-handoff b0-checks prove-port-b0 prove-top-b0``, as ``make signoff`` runs
them after the sign-off runs, all passed:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - A0
     - B0
   * - flat timing, SS: setup / hold / skew / insertion
     - +37.6 / +17.1 / 19.8 / 382.8 ps
     - +37.6 / +23.2 / 19.8 / 382.8 ps
   * - flat timing, FF: hold
     - +6.3 ps
     - +4.8 ps
   * - flat timing items, each corner
     - 38 of 38
     - 38 of 38
   * - T / I / top registers off T + I, worst partition, SS
     - 198.8 / 176.1 / 10.0 ps
     - 198.8 / 176.1 / 10.0 ps
   * - scan shift, partition / top chains
     - 4 / 36 pass
     - 4 / 36 pass
   * - reset check, partition / top outputs
     - 6 / 20 pass
     - 6 / 20 pass
   * - floorplan check, both levels
     - pass
     -
   * - SLVT share
     - 1.59%
     - 1.56%
   * - latency, throughput
     - 12 cycles, 1000 per 1000
     - 12 cycles, 1000 per 1000
   * - standard-cell power quiet over full load
     - 3.48% (4.13 / 118.66 mW)
     - 3.46% (4.14 / 119.75 mW)
   * - hand-off check, both levels
     - 16 of 16, within 0.05 ps
     - 16 of 16, within 0.04 ps
   * - hold cells, partition / top
     - 3.51% / 3.35% (the top under 4%: pass)
     - 4.40% / 6.62%
   * - moved instances, partition / top
     -
     - 0 of 29,128 / 0 (1,381 added, 237 resized)
   * - frozen macros, supply pins and grid
     -
     - pass, both levels
   * - equivalence with A0, partition / top
     -
     - 22,520 / 14,194 points proved

The A0 top's hold-cell check, ``make hold-buffers-top-a0``, new in this
release, was seen to fail on release 1.0's layout (RS2's final DEF of the
top): ``hold buffers: 10.37% against under 4%: FAIL``.
