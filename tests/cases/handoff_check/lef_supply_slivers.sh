# expect: bumps
# steps: top-slow
# The writer's supply pins, slivers where the straps meet the die edge, which no bump pad lands on
rm "$CASE_VIEWS/frontage_ipf.lef"
cp "$HANDOFF/work/frontage_ipf_writer.lef" "$CASE_VIEWS/frontage_ipf.lef"
