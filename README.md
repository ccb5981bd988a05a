# kosice-asrc

kosice-asrc is a four-channel asynchronous sample-rate converter and multibit
sigma-delta DAC modulator in IHP SG13G2. Four 24-bit TDM channels at 32 to
192 kHz are resampled to 384 kHz by a 64-phase, 128-tap polyphase filter with
linear interpolation between phases, raised to 6.144 MHz by two halfbands and
a CIC, and drive 32 unit DAC elements through four fifth-order, nine-level
noise shapers with data-weighted averaging. The chip `asrc_chip` is one flat
level with 64 pads, eight SRAM macros and a 115 MHz core clock.

![placed asrc_chip](runs/layout_place.png)

STATUS_TABLE

## Using the repository

| command | what it does |
|---|---|
| `make test` | unit benches in tests/unit, then `signoff run` of lock, design and the top-level bench |
| `make place LANES=4` | ORFS synthesis, pad ring, floorplan, power grid, scan and placement under build/flow/lanes4 |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets held against the placed database |
| `make ci` | all of the above, as `.ci/run` calls it |
| `make vectors` | regenerates the coefficient image and bench vectors from model/ |
| `make signoff` | the whole sign-off run (not yet able to pass: routing and GDS are not built) |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/kosice-asrc/build build`.

Tools needed: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP
SG13G2 kit under `$PDK_ROOT`, and the machine's `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS is signed off. `scripts/install_tools.sh`
installs the Debian and Python packages and stops when a tool that is not a
package is missing.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | coefficient generator and bit-exact Python models |
| tb/ | top-level self-checking bench, tb/pending |
| tests/unit/ | unit benches against the models |
| tests/cases/ | generated vectors and coefficient image, with their generators |
| constraints/ | the SDC, one file read with the mode |
| flow/ | ORFS configuration, pad order, floorplan, power grid and scan hooks |
| signoff/ | sign-off configuration, locked limits, signoff/pending |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, layout picture |
