"""Read the layout settings of flow/config.tcl into Python."""

import subprocess


def read_settings(path, names):
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[string map {{"\\n" " "}} [set {name}]]"\n'
                                            for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings
