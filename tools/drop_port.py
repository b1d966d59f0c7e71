"""Turn an output port of a flat netlist into an internal wire (stdin to stdout)."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header_end = text.index(";")
header = re.sub(r"\s*,\s*" + port + r"\b", "", text[:header_end])
header = re.sub(r"\b" + port + r"\s*,\s*", "", header)
body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", text[header_end:])
if body == text[header_end:]:
    sys.exit(f"drop_port: no output {port}")
sys.stdout.write(header + body)
