# SECOND ECO PASS
# The routed ECO stage again, on the first pass's database. The first pass
# repairs with estimates on the nets it creates, so that its new clock leaf
# buffers and their wires come out slower than it judged; the second pass
# repairs what the extraction then shows (runs/closure.rst, run 5).
set ::eco_from 5_eco
set ::eco_to 5_eco2
source flow/scripts/eco.tcl
