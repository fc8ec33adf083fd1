import os
import sys


def tcl(design, command):
    """Runs a Tcl command at global level and stops the stage on its error, because evalTclString
    returns an error as text and raises nothing. A pure Tcl error prints nothing of its own, and a
    tool error's text is only its code."""
    status = design.evalTclString(f"catch {{{command}}} ::tcl_call_result")
    result = design.evalTclString("set ::tcl_call_result")
    if status != "0":
        sys.exit(f"{os.path.basename(sys.argv[0])}: Tcl error in '{command}': {result}")
    return result
