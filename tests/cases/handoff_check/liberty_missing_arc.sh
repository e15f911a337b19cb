# expect: missing
# steps: top-slow compare-slow
# fetch_valid without its setup and hold arcs in both slow views
for view in frontage_ipf_slow.lib frontage_ipf_slow_early.lib; do
  rm "$CASE_VIEWS/$view"
  python3 -c '
import re, sys
text = open(sys.argv[1]).read()
start = text.index("pin(\"fetch_valid\")")
end = text.index("\n    }\n", start)
pin = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", text[start:end], flags=re.S)
open(sys.argv[2], "w").write(text[:start] + pin + text[end:])
' "$HANDOFF/$view" "$CASE_VIEWS/$view"
done
