"""Take a pin off the instances of a flat netlist (stdin to stdout). INSTANCE.PIN takes it off
one instance, whatever it connects. PIN NET takes it off every instance, each of whose
connections must be to NET, or the script stops with an error."""
import re
import sys

target = sys.argv[1]
net = sys.argv[2] if len(sys.argv) > 2 else None
text = sys.stdin.read()


def drop(body, pin, value=r"[^()]*(?:\([^()]*\))?[^()]*"):
    body = re.sub(r",\s*\." + pin + r"\s*\(\s*" + value + r"\s*\)", "", body)
    return re.sub(r"\." + pin + r"\s*\(\s*" + value + r"\s*\)\s*,\s*", "", body)


if net is None:
    instance, pin = target.rsplit(".", 1)
    match = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not match or not re.search(r"\." + pin + r"\s*\(", match.group(1)):
        sys.exit(f"drop_pin: no pin {pin} on {instance}")
    text = text[:match.start(1)] + drop(match.group(1), pin) + text[match.end(1):]
else:
    pin = target
    connections = re.findall(r"\." + pin + r"\s*\(\s*([^)]*?)\s*\)", text)
    others = sorted(set(connection for connection in connections if connection != net))
    if others:
        sys.exit(f"drop_pin: {pin} is connected to {', '.join(others[:4])}")
    text = drop(text, pin, re.escape(net))
sys.stdout.write(text)
