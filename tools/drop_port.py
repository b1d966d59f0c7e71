"""Turn a port of a flat netlist into an internal wire (stdin to stdout). An output is left
undriven from outside; an input is tied to the value given after its name (1'b0, say)."""
import re
import sys

port = sys.argv[1]
value = sys.argv[2] if len(sys.argv) > 2 else None
text = sys.stdin.read()

header_end = text.index(";")
header = re.sub(r"\s*,\s*" + port + r"\b", "", text[:header_end])
header = re.sub(r"\b" + port + r"\s*,\s*", "", header)
if value is None:
    body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", text[header_end:])
else:
    body = re.sub(r"\binput(\s+\[[^\]]+\])?\s+" + port + r"\s*;",
                  lambda match: f"wire{match.group(1) or ''} {port};\n  assign {port} = {value};", text[header_end:])
# the stages of synthesis declare each port a second time as a wire
declarations = list(re.finditer(r"\n\s*wire(\s+\[[^\]]+\])?\s+" + port + r"\s*;", body))
if len(declarations) > 1:
    body = body[:declarations[-1].start()] + body[declarations[-1].end():]
if body == text[header_end:]:
    sys.exit(f"drop_port: no {'input' if value else 'output'} {port}")
sys.stdout.write(header + body)
