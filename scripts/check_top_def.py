"""Holds the top's final DEF equal to a reference by its md5 checksum, so that its
placement, pins, outline and wiring are those of the reference layout.

usage: check_top_def.py FINAL.def MD5

Prints one line and exits 1 when the checksums differ or when the DEF cannot be read.
"""
import hashlib
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: check_top_def.py FINAL.def MD5")
path, expected = sys.argv[1], sys.argv[2].lower()
if not re.fullmatch(r"[0-9a-f]{32}", expected):
    sys.exit("check_top_def: FAIL '%s' is not an md5 checksum" % sys.argv[2])

digest = hashlib.md5()
try:
    with open(path, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
except OSError as error:
    sys.exit("check_top_def: FAIL cannot read %s (%s)" % (path, error.strerror))

actual = digest.hexdigest()
if actual != expected:
    sys.exit("check_top_def: FAIL %s has md5 %s, not %s" % (path, actual, expected))
print("check_top_def: PASS %s has md5 %s" % (path, actual))
