import re
import sys

# turn an output port of a structural netlist's top module into an internal wire
source, port, top, target = sys.argv[1:5]
text = open(source).read()
start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
if not start:
    sys.exit(f"drop_port: module {top} not found in {source}")
end = text.index("endmodule", start.end())
body = text[start.start():end]

header_end = body.index(");")
ports = [name.strip() for name in body[body.index("(") + 1:header_end].split(",")]
if port not in ports:
    sys.exit(f"drop_port: {top} has no port {port}")
ports.remove(port)
header = body[:body.index("(") + 1] + ",\n    ".join(ports) + body[header_end:header_end + 2]

rest, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", body[header_end + 2:])
if count != 1:
    sys.exit(f"drop_port: the declaration of {port} was found {count} times")

open(target, "w").write(text[:start.start()] + header + rest + text[end:])
