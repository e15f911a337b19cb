# expect: obstructions
# steps: lef
# The abstract as write_abstract_lef gives it, with M8 and M9 obstructed over the outline
rm "$CASE_VIEWS/frontage_ipf.lef"
cp "$HANDOFF/work/frontage_ipf_writer.lef" "$CASE_VIEWS/frontage_ipf.lef"
