# Turnaround-late ECO (release 1.3)

The patches, scripts and sign-off configuration of the metal ECO that added
STATUS bit 8 (`TURNAROUND_LATE`) to the routed top of release 1.2. The RTL
now carries the bit, so nothing here is part of the build or of CI.

They run at commit `da9edfd`, where `eco_turnaround.tcl` lies in
`flow/prach_top/` and `prach_top_turnaround_late.toml` in `signoff/`, and
where `make signoff` applies the ECO after the top's flow (the README of that
commit gives the steps). The held routing that the ECO used stays in the
flow's library for the next ECO (`eco/eco.mk`).
