<!-- ------------------------------------------------------------------------ -->
<!-- README.md  Allspice-MLSE block overview                                  -->
<!-- ------------------------------------------------------------------------ -->

# Allspice-MLSE

Allspice-MLSE is a PAM4 maximum-likelihood sequence estimation decoder for
the compliance checker of a sampling-oscilloscope acquisition ASIC. Twelve
identical decoder tiles (`mlse_tile`) each equalize, decode and check one
record segment at two symbols per cycle, and the top (`mlse_top`) holds the
AXI4-Lite register file, the LMS update of the 1+αD target, pattern seeds,
error counters and the error-event stream. It is built as two hardened ASAP7
levels at 952 ps (1.05 GHz) at the SS corner.

Status: not signed off. The layout picture and the figures below are filled
in as the levels are laid out.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, tile | 952 ps, slack >= 0 | not yet run | |
| Core clock at SS, top | 952 ps, slack >= 0 | not yet run | |
| Sustained symbol rate | >= 25.2 GSym/s | not yet run | |

## Closed and open

Open: everything beyond the specification. See `signoff/pending`.

## Building and testing

The test command is `make ci`. It needs the installed EDA tools described in
`tools/README.rst` and the machine's `signoff` command, which is the
project's sign-off and a tool that the project needs.

| Command | What it does |
|---|---|
| `make ci` | bench, synthesis and layout checks that CI runs |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off |

Documents: `doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`. Runs: `runs/`.
