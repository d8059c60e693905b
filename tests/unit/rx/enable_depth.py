# =============================================================================
#  enable_depth.py   Clock-enable depth and reset locality in rx_clk
# =============================================================================
import collections
import json
import sys

WIDE = 8
MAX_LEVELS = 1

netlist = json.load(open(sys.argv[1]))
module = netlist["modules"]["atw_rx_path"]
cells = module["cells"]
rx_clocks = set(module["ports"]["rgmii_rxc"]["bits"])

# Combinational drivers
outputs = {"LUT4": ["Z"], "PFUMX": ["Z"], "L6MUX21": ["Z"],
           "CCU2C": ["S0", "S1", "COUT"]}
levels = {"LUT4": 1, "PFUMX": 0, "L6MUX21": 0, "CCU2C": 1}
driver = {}
flop_of = {}
for name, cell in cells.items():
    for pin in outputs.get(cell["type"], []):
        for bit in cell["connections"][pin]:
            driver[bit] = name
    if cell["type"] == "TRELLIS_FF":
        flop_of[cell["connections"]["Q"][0]] = name

net_name = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if bit not in net_name or len(name) < len(net_name[bit]):
            net_name[bit] = name

# A wide mux counts with its LUTs, and a carry chain counts once.
sys.setrecursionlimit(100000)
memo = {}

def depth(bit):
    if isinstance(bit, str) or bit not in driver:
        return 0
    if bit not in memo:
        cell = cells[driver[bit]]
        worst = 0
        for pin, bits in cell["connections"].items():
            if pin in outputs[cell["type"]]:
                continue
            step = 0 if pin == "CIN" else levels[cell["type"]]
            for source in bits:
                worst = max(worst, depth(source) + step)
        memo[bit] = worst
    return memo[bit]

def port_of(name):
    return name.split(".")[0]

# Enables and resets of rx_clk flops
fanout = collections.Counter()
resets = collections.defaultdict(list)
worst = {"CE": 0, "DI": 0, "LSR": 0}
for name, cell in cells.items():
    pins = cell["connections"]
    if cell["type"] != "TRELLIS_FF" or pins["CLK"][0] not in rx_clocks:
        continue
    for pin in worst:
        worst[pin] = max(worst[pin], depth(pins.get(pin, ["x"])[0]))
    enable = pins.get("CE", ["x"])[0]
    if not isinstance(enable, str):
        fanout[enable] += 1
    reset = pins.get("LSR", ["x"])[0]
    if not isinstance(reset, str):
        resets[reset].append(name)

if not fanout:
    sys.exit("no rx_clk flops found")

print("rx_clk flop inputs, most LUT levels: CE %d, DI %d, LSR %d"
      % (worst["CE"], worst["DI"], worst["LSR"]))
print("widest rx_clk clock enables:")
for bit, count in fanout.most_common(4):
    print("  %4d flops  %d levels  %s" % (count, depth(bit), net_name.get(bit, bit)))

failures = 0
for bit, count in fanout.items():
    if count >= WIDE and depth(bit) > MAX_LEVELS:
        print("FAIL enable of %d flops behind %d levels: %s"
              % (count, depth(bit), net_name.get(bit, bit)))
        failures += 1

# Every reset driven by an rx_clk flop must stay inside that flop's port.
print("widest rx_clk resets:")
for bit, sinks in sorted(resets.items(), key=lambda item: -len(item[1]))[:3]:
    print("  %4d flops  driver %s" % (len(sinks), flop_of.get(bit, "input or LUT")))
for bit, sinks in resets.items():
    source = flop_of.get(bit)
    if source is None or cells[source]["connections"]["CLK"][0] not in rx_clocks:
        continue
    if any(port_of(sink) != port_of(source) for sink in sinks):
        print("FAIL reset %s leaves its port" % net_name.get(bit, bit))
        failures += 1

if failures:
    sys.exit("%d failures" % failures)
print("PASS enables and resets")
