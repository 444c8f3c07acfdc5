include = ["signoff/tsf_slice.limits.toml", "signoff/tsf_slice.design.toml"]
name = "tsf_slice_restrap"
# Trial metal change on a copy of the final layout, not released: the revision moves from 5 to 6 on
# its straps, and the copy of the RTL at revision 6 is the reference
design = "build/restrap/design.json"

# The copy with one added buffer, which the frozen check must fail, is judged with -D restrap_def=...
[vars]
restrap_def = "build/restrap/flow/6_final.def"

[files]
synth = "build/restrap/synth/tsf_slice.v"
def = "$restrap_def"
gds = "build/restrap/flow/6_final.gds"

# A change of metal alone keeps every cell of the base layers in its place, fill too, and the pins and outline
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "only the nets of the revision straps are connected to the tie cells beside them and routed again"

# Outline frozen at RTL freeze: die 2718.24 x 1368.36 um, core 2699.04 x 1345.68 um
[[goal]]
figure = "die_area_um2"
min = 3719530
max = 3719532
