# expect: compare slow
# steps: top-slow compare-slow
# The model as write_timing_model gives it, without the block's OCV
rm "$CASE_VIEWS/frontage_ipf_slow.lib" "$CASE_VIEWS/frontage_ipf_slow_early.lib"
cp "$HANDOFF/work/frontage_ipf_slow_nominal.lib" "$CASE_VIEWS/frontage_ipf_slow.lib"
sed '1s/library (frontage_ipf_slow)/library (frontage_ipf_slow_early)/' "$HANDOFF/work/frontage_ipf_slow_nominal.lib" \
  > "$CASE_VIEWS/frontage_ipf_slow_early.lib"
