######################################
kosice-asrc integration notes
######################################

1 Hand-off views
================

The chip is one flat level, ``asrc_chip``, with its pad ring. Chip
integration receives it as a finished die for the 64-pin package. The
views that the Makefile builds are listed below, with their state at this
revision.

==============  ==================================================  ==========================
View            Source                                              State
==============  ==================================================  ==========================
Netlist         ``build/flow/lanes4/.../1_2_yosys.v`` (synthesis)   built by ``make synth``
Placed odb      ``build/flow/lanes4/.../3_place.odb``               built by ``make place``
SDC             ``constraints/asrc_chip.sdc``, mode by variable     committed
GDS, LEF        routed database, seal ring and fill                 not built yet
Liberty, SPEF   extracted routed database                           not built yet
==============  ==================================================  ==========================

Nothing under ``build/`` is committed. Every view is rebuilt from a clean
checkout by the Makefile.

2 Constraints
=============

``constraints/asrc_chip.sdc`` is read once per mode. The mode is set in the
Tcl or environment variable ``SIGNOFF_MODE`` (``func``, ``shift`` or
``mbist``). Without it the file gives the implementation view that the flow
uses: functional clocks with ``test_mode`` held at 0, and ``scan_en`` and
the MBIST run flop free, so that shift and march paths are repaired too.

Port budgets are written against the pins (``-clock`` without latency
compensation), as the specification asks for pad timing. A budget change
at the package level is made in this file and in the sign-off limits
together.

3 Board and package
===================

Each side carries one core VDD, one core VSS, one I/O VDD and one I/O VSS
pad at positions 7 to 10, so every side feeds the core grid. The order of
the signal pads is ``flow/pad_order.csv``, which the flow reads, and the
package pin map follows it. Outputs are 16 mA pads and are timed into a
10 pF board load. ``spi_miso`` is a tristate pad that drives only while
``spi_csn`` is low, so several devices can share the SPI bus.

``elem_out[23:16]`` are bidirectional pads. In functional mode they drive
element outputs. With ``test_mode`` high they become the scan inputs, and
``elem_out[7:0]`` carry the scan outputs, so the board must not drive
``elem_out[23:16]`` unless ``test_mode`` is high.

4 Power-up and configuration
============================

After ``rst_n`` the three soft resets in CTRL are set and the resampler is
disabled. Software loads the coefficient image (``tests/cases/coef_image.hex``
is the image that the model designs) through COEF_ADDR and COEF_DATA, sets
EDGE_SLOPE, chooses tracking or fixed-ratio mode, then clears the soft
resets and sets ``rs_en``. The full sequence and its timing rules are in
the interface document, section 7.1.

5 What is not yet delivered
===========================

Clock trees, routing, the GDS with seal ring and fill, extraction and the
sign-off run at every corner are not done at this revision. The README
lists what is closed and what is open, with the run of each figure.
