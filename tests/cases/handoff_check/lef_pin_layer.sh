# expect: pins
# steps: lef
# fetch_valid moved from M4 to M5 on the west edge
rm "$CASE_VIEWS/frontage_ipf.lef"
awk '/^  PIN fetch_valid$/ { pin = 1 } pin && /LAYER M4/ { sub(/M4/, "M5"); pin = 0 } { print }' \
  "$HANDOFF/frontage_ipf.lef" > "$CASE_VIEWS/frontage_ipf.lef"
! cmp -s "$HANDOFF/frontage_ipf.lef" "$CASE_VIEWS/frontage_ipf.lef"
