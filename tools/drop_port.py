import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# A port left in place would stop the check on a mismatch of ports rather
# than name the cause, so a port that is not found is an error.
header = re.search(r"(module\s+\w+\s*\()([^;]*?)\);", text)
names = header.group(2).split(",") if header else []
kept = [name for name in names if name.strip() != port]
if len(kept) != len(names) - 1:
    sys.exit(f"drop_port: {port} is not a port of the first module in {source}")
text = text[:header.start()] + header.group(1) + ",".join(kept) + ");" + text[header.end():]

text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", text)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port} in {source}")
open(target, "w").write(text)
