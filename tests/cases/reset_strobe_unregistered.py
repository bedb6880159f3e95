import pathlib
import re
import shutil
import sys

# Copies the sources into the folder given first and gives the access strobe of the register port both
# asynchronously asserted resets in the copy, as before the reset was registered, which the reset path check must
# refuse: the core reset reaches the handshake state, and the handshake reset the ENABLE copies, through logic.
folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for source in sys.argv[2:]:
    shutil.copy(source, folder / pathlib.Path(source).name)

port = folder / "register_port.sv"
if not port.exists():
    sys.exit("reset_strobe_unregistered: register_port.sv is not among the sources")
text = port.read_text()
text, replaced = re.subn(r"assign perform = [^;]*;", "assign perform = decoded && !handshake_reset && !reset && !busy;", text)
if replaced != 1:
    sys.exit(f"reset_strobe_unregistered: expected one assignment of perform in register_port.sv, found {replaced}")
port.write_text(text)
print(f"reset_strobe_unregistered: perform takes both resets directly in {port}")
