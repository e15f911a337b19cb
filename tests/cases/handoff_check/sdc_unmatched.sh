# expect: sdc
# steps: block-slow
# A functional SDC that names a port the block does not have
rm "$CASE_VIEWS/frontage_ipf_func.sdc"
sed 's/get_ports {prefetch0_credit prefetch1_credit}/get_ports {prefetch0_credit prefetch1_credit prefetch2_credit}/' \
  "$HANDOFF/frontage_ipf_func.sdc" > "$CASE_VIEWS/frontage_ipf_func.sdc"
! cmp -s "$HANDOFF/frontage_ipf_func.sdc" "$CASE_VIEWS/frontage_ipf_func.sdc"
