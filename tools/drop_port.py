import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + ",".join(
    p for p in m.group(2).split(",") if p.strip() != port) + ");", text, count=1)
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", text)
open(target, "w").write(text)
