#!/usr/bin/env python3
import importlib.util
import sys
from pathlib import Path

# release 1.1's cone finder, run against a final netlist, whose registers
# are scan flip-flops and whose spares are flip-flops too
spec = importlib.util.spec_from_file_location("eco_cones", Path(__file__).resolve().parent.parent / "eco" / "cones.py")
cones = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cones)
cones.FLOP_CELLS = cones.FLOP_CELLS + ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1")

# the chain outputs are tied low before scan insertion, so they are left out
netlist_init = cones.Netlist.__init__


def init_without_chains(self, path):
    netlist_init(self, path)
    self.ports_out = {port for port in self.ports_out if not port.startswith("scan_out")}


cones.Netlist.__init__ = init_without_chains


# in a layout the gates reach their registers through the clock tree
def clock_sinks_through_tree(self, gate):
    sinks = set()
    nets = [self.cells[gate]["pins"].get("GCLK")]
    while nets:
        net = nets.pop()
        for name, pin in self.loads.get(net, ()):
            master = self.cells[name]["master"]
            if pin in ("CLK", "A_CLK"):
                sinks.add(name)
            elif pin == "A" and master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                nets.append(self.cells[name]["pins"].get("X"))
    return frozenset(sinks)


cones.Netlist.clock_sinks = clock_sinks_through_tree

if __name__ == "__main__":
    cones.main()

    # the finder's report names its own start, release 1.0
    report = Path(sys.argv[sys.argv.index("--report") + 1])
    report.write_text(report.read_text().replace("taken from release 1.0", "taken from the layout"))
