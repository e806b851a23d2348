# sangay-rdoq

sangay-rdoq is the production image of a VVC rate-distortion-optimized quantization (RDOQ) coprocessor on one Lattice ECP5 LFE5U-85F-8BG381. A host encoder streams transform units and per-slice rate tables over a 12-pair 600 Mb/s LVDS link, six 90 MHz RDOQ lanes choose the levels, and the results return in input order over a matching link. A C++ model defines every output bit.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | link, frames, tables, RDOQ arithmetic, errors, resets, rates and latency |
| `doc/interface.rst` | ports, SPI protocol, register map, where requests meet |
| `doc/microarchitecture.rst` | units and the interfaces between them |
| `doc/pinout.rst` | pin and bank plan, clock plan |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/model.rst` | model library, command-line tools and file formats |
| `doc/verification.rst` | testbenches and what each case covers |
| `runs/` | run records of out-of-context and full-device runs and the protocol models |

## Test command

```
bash .ci/run
```

It installs what it needs from Debian's packages, then runs `python3 scripts/run_checks.py`, which runs each check as a make target and ends with a line `N passed, N failed`. The EDA tools (yosys with read_slang, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog) are those of the build machine and are not installed by the script; a missing tool fails the run.

## Other targets

| Command | What it does |
|---|---|
| `make model` | Murphi protocol models (needs the Debian package rumur) |
| `make pnr SEED=n` | full-device place and route on the LPF |
| `make bitstream SEED=n` | pack with ecppack |
| `make tb-full` | full-length rate and latency runs in Verilator |
| `make cases` | regenerate tests/cases from the generator's fixed seeds |
