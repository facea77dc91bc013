# Release 1.1 functional ECO

Release 1.1 was built as a functional ECO on release 1.0's routed core.
Release 1.2 is a new layout of RTL that holds release 1.1's change, so
nothing here is part of the build or of CI. The files run at commit
`744cefb`, where they lay in the places below.

| File here | Place at `744cefb` | Contents |
|---|---|---|
| `rtl.patch`, `tb.patch` | `eco/` | release 1.1's RTL and bench against release 1.0 |
| `base.sha256` | `eco/` | release 1.0's routed netlist and DEF, the ECO's start |
| `eco.mk` | `mk/` | the ECO's make stages (`make eco-1.1`, `make signoff`) |
| `scripts/eco_netlist.py` | `flow/scripts/` | changed cones of the new netlist copied into the database |
| `scripts/functional_eco.tcl` | `flow/scripts/` | placement and routing of the added cells |
| `scripts/eco_image.py` | `flow/scripts/` | picture of the ECO's area |
| `signoff/*.toml` | `signoff/` | sign-off of `iboc_core_eco`, `iboc_chip_eco` and their shift variants |
| `designs/*.json` | `designs/` | their design descriptions |
| `iboc_core_eco.png`, `iboc_chip_1_1.png` | `doc/` | pictures of the ECO's area and of its chip |

The constraints that release 1.1 added are now in every core mode
(`constraints/iboc_core.spi.sdc`, `constraints/iboc_core_views.sdc` and
`constraints/iboc_chip.flat.sdc`; at `744cefb` they were
`constraints/iboc_core_eco.sdc`, `constraints/iboc_core_eco.views.sdc` and
`constraints/iboc_chip_eco.flat.sdc`).
