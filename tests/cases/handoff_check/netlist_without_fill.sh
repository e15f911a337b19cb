# expect: instances
# steps: netlist
# The netlist without taps and fill given as the physical one
rm "$CASE_VIEWS/frontage_ipf_physical.v"
ln -s "$(realpath "$HANDOFF/frontage_ipf.v")" "$CASE_VIEWS/frontage_ipf_physical.v"
