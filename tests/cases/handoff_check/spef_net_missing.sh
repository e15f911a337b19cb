# expect: parasitics
# steps: block-slow
# The slow SPEF without its first net
rm "$CASE_VIEWS/frontage_ipf_slow.spef"
awk '!done && /^\*D_NET/ { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip { print }' \
  "$HANDOFF/frontage_ipf_slow.spef" > "$CASE_VIEWS/frontage_ipf_slow.spef"
