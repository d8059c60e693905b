# =============================================================================
#  test_check_io_budget.py   I/O budget checker fails on bad figures
# =============================================================================
import copy
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "check_io_budget.py")


def route(ps=100, routed=True):
    return {"routed": routed, "ps": ps, "global_pips": 1, "fabric_pips": 1, "global_ps": 50}


def logic(clock, used, taps=0, mode="", constants=None):
    return {"cell": "", "type": "IOLOGIC", "bel": "", "mode": mode, "inreg": "", "del_value": format(taps, "07b"),
            "clock": f"$glbnet${clock}", "clock_route": route(), "ports": used, "used_ports": used,
            "constant_ports": constants or {}}


def pin(port, **fields):
    record = {"cell": port + "$tr_io", "port": port, "bel": "", "dir": "", "attrs": {}, "io_type": ""}
    record.update(fields)
    return record


def register_path(ps):
    return [[{"cell": "sync", "type": "TRELLIS_FF", "port": "M", "route": route(ps)}]]


def driven(port="I", clock="core_clk", kind="TRELLIS_FF"):
    return {"port": port, "driver": "q", "driver_type": kind, "driver_clock": f"$glbnet${clock}",
            "route": route(1500)}


# -----------------------------------------------------------------------------
#  Figures of a design that meets every budget
# -----------------------------------------------------------------------------
# Every clock reaches its loads over a routed global, and no reset is released
# onto a global net, which is the case that the check can pass.
def good():
    io = []
    for port in range(8):
        rxc = f"rgmii_rxc[{port}]$TRELLIS_IO_IN"
        names = [f"rgmii_rx_ctl[{port}]"] + [f"rgmii_rxd[{4 * port + bit}]" for bit in range(4)]
        for name in names:
            io.append(pin(name, logic=logic(rxc, ["CLK", "DI", "PADDI", "RXDATA0", "RXDATA1"], 64)))
        # the forwarded TXC has its ODDRX1F data tied, as nextpnr packs it
        io.append(pin(f"rgmii_txc[{port}]", logic=logic("tx_clk", ["CLK", "IOLDO"], mode="IDDRX1_ODDRX1",
                                                         constants={"TXDATA0": "1", "TXDATA1": "0"})))
        names = [f"rgmii_tx_ctl[{port}]"] + [f"rgmii_txd[{4 * port + bit}]" for bit in range(4)]
        for name in names:
            io.append(pin(name, logic=logic("tx_clk", ["CLK", "IOLDO", "TXDATA0", "TXDATA1"], mode="IDDRX1_ODDRX1")))
        io.append(pin(f"rgmii_rxc[{port}]", in_paths=[]))
    for name in ["fx3_flaga", "fx3_flagb", "fx3_flagc"]:
        io.append(pin(name, logic=logic("bridge_clk", ["CLK", "INFF", "PADDI"])))
    for name in ["fx3_slcs_n", "fx3_slwr_n", "fx3_slrd_n", "fx3_sloe_n", "fx3_pktend_n", "fx3_a[0]", "fx3_a[1]"]:
        io.append(pin(name, logic=logic("bridge_clk", ["CLK", "IOLDO", "TXDATA0"])))
    for bit in range(32):
        io.append(pin(f"fx3_dq[{bit}]", logic=logic("bridge_clk", ["CLK", "INFF", "IOLDO", "IOLTO", "PADDI"])))
    for bus in range(2):
        io.append(pin(f"mdc[{bus}]", out_arcs=[driven()]))
        io.append(pin(f"mdio[{bus}]", in_paths=register_path(2500),
                      out_arcs=[driven(), driven("T", None, "TRELLIS_COMB")]))
    io.append(pin("pps_in", in_paths=register_path(1200)))
    for bit in range(8):
        io.append(pin(f"phy_reset_n[{bit}]", out_arcs=[driven()]))
    io.append(pin("fx3_reset_n", out_arcs=[driven()]))

    clocks = ["core_clk", "pkt_clk", "tx_clk", "bridge_clk"] + [f"rgmii_rxc[{port}]$TRELLIS_IO_IN"
                                                                 for port in range(8)]
    globals_ = [{"dcca": f"$gbuf${clock}", "bel": "", "net": f"$glbnet${clock}", "wires": 300, "users": 100,
                 "unrouted_users": 0, "user_ports": {"TRELLIS_FF.CLK": 100}} for clock in clocks]
    plls = [
        {"cell": "u_clocks.u_pll_a", "bel": "", "reference": "ref_clk_25$TRELLIS_IO_IN", "reference_route": route(),
         "outputs": {"CLKOP": "tx_clk", "CLKOS": "core_clk", "CLKOS2": "pkt_clk"},
         "params": {"CLKI_DIV": "1", "CLKFB_DIV": "101", "CLKOP_DIV": "100"}},
        {"cell": "u_clocks.u_pll_b", "bel": "", "reference": "fx3_pclk$TRELLIS_IO_IN", "reference_route": route(),
         "outputs": {"CLKOS": "bridge_clk"},
         "params": {"CLKI_DIV": "1", "CLKFB_DIV": "1", "CLKOP_DIV": "110", "CLKOS_DIV": "110",
                    "CLKOS_CPHASE": "1000", "CLKOS_FPHASE": "0"}},
    ]
    return {"io": io, "globals": globals_, "plls": plls}


def run(tmp_path, figures, *args):
    path = tmp_path / "figures.json"
    path.write_text(json.dumps(figures) if not isinstance(figures, str) else figures)
    return subprocess.run([sys.executable, SCRIPT, str(path), *args], capture_output=True, text=True)


def find(figures, port):
    return next(record for record in figures["io"] if record["port"] == port)


# -----------------------------------------------------------------------------
#  Cases
# -----------------------------------------------------------------------------
def test_good_figures_pass(tmp_path):
    done = run(tmp_path, good())
    assert done.returncode == 0, done.stdout
    assert "0 failed" in done.stdout
    assert "FX3 bridge, input hold" in done.stdout


def delay_setting(figures):
    find(figures, "rgmii_rxd[13]")["logic"]["del_value"] = format(63, "07b")


def unrouted_clock(figures):
    figures["globals"][0]["unrouted_users"] = 40


def reset_on_global(figures):
    figures["globals"].append({
        "dcca": "u_resets.u_rst_core_net", "bel": "", "net": "rst_core", "wires": 900, "users": 500,
        "unrouted_users": 0, "user_ports": {"TRELLIS_FF.LSR": 500},
        "release": {"cell": "u_resets.u_rst_core.chain", "clock": "$glbnet$core_clk", "route_to_dcca": route(1500),
                    "destinations": {"TRELLIS_FF.LSR@$glbnet$core_clk": 500}}})


def tx_request_on_global(figures):
    figures["globals"].append({
        "dcca": "u_resets.u_rst_tx_net", "bel": "", "net": "rst_tx_request", "wires": 90, "users": 24,
        "unrouted_users": 0, "user_ports": {"TRELLIS_FF.LSR": 24},
        "release": {"cell": "u_resets.tx_request", "clock": "$glbnet$core_clk", "route_to_dcca": route(1500),
                    "destinations": {"TRELLIS_FF.LSR@$glbnet$tx_clk": 24}}})


def txc_inverted(figures):
    find(figures, "rgmii_txc[5]")["logic"]["constant_ports"] = {"TXDATA0": "0", "TXDATA1": "1"}


def txd_output_register(figures):
    find(figures, "rgmii_txd[2]")["logic"]["mode"] = "OREG"


def late_pps(figures):
    find(figures, "pps_in")["in_paths"] = register_path(2500)


def dq_in_fabric(figures):
    del find(figures, "fx3_dq[7]")["logic"]


def clock_not_routed_to_pin(figures):
    find(figures, "rgmii_txd[9]")["logic"]["clock_route"]["routed"] = False


def missing_pin(figures):
    figures["io"] = [record for record in figures["io"] if record["port"] != "mdc[1]"]


def no_bridge_pll(figures):
    figures["plls"] = figures["plls"][:1]


@pytest.mark.parametrize("change, message", [
    (delay_setting, "rgmii_rxd[13]: DELAYG set to 63 taps, 64 specified"),
    (unrouted_clock, "40 of 100 loads unrouted"),
    (reset_on_global, "Release rst_core: recovery slack: no device figure"),
    (late_pps, "PPS: pad to first flop margin"),
    (txc_inverted, "rgmii_txc[5]: TXC ODDRX1F data not tied 1 and 0"),
    (txd_output_register, "rgmii_txd[2]: IOLOGIC is not an ODDRX1F"),
    (dq_in_fabric, "fx3_dq[7]: no IOLOGIC register in the pin"),
    (clock_not_routed_to_pin, "rgmii_txd[9]: tx_clk is not routed to the IOLOGIC clock"),
    (missing_pin, "MDIO 1: pins"),
    (no_bridge_pll, "FX3 bridge: PLL B phase"),
])
def test_bad_figures_fail(tmp_path, change, message):
    figures = copy.deepcopy(good())
    change(figures)
    done = run(tmp_path, figures)
    assert done.returncode == 1, done.stdout
    assert message in done.stdout, done.stdout


def test_release_into_other_domain_passes(tmp_path):
    # a reset taken only by another domain's synchronizers has no recovery slack
    figures = copy.deepcopy(good())
    tx_request_on_global(figures)
    done = run(tmp_path, figures)
    assert done.returncode == 0, done.stdout
    assert "recovery slack" in done.stdout and "not applicable" in done.stdout


def test_release_into_own_domain_too_fails(tmp_path):
    figures = copy.deepcopy(good())
    tx_request_on_global(figures)
    figures["globals"][-1]["release"]["destinations"]["TRELLIS_FF.LSR@$glbnet$core_clk"] = 1
    done = run(tmp_path, figures)
    assert done.returncode == 1
    assert "Release rst_tx_request: recovery slack: no device figure" in done.stdout


def test_unreadable_input_fails(tmp_path):
    done = run(tmp_path, '{"io": []}')
    assert done.returncode == 1
    assert "cannot check" in done.stdout


def test_missing_database_fails(tmp_path):
    done = run(tmp_path, good(), "--trellis", str(tmp_path / "nowhere"))
    assert done.returncode == 1
    assert "no Trellis timing database" in done.stdout


def test_missing_routed_design_fails(tmp_path):
    done = run(tmp_path, good(), "--routed", str(tmp_path / "routed.json"))
    assert done.returncode == 1
    assert "cannot check" in done.stdout


# -----------------------------------------------------------------------------
#  Reset released over fabric copies
# -----------------------------------------------------------------------------
def reset_on_copies(figures, worst_ps=2500, left=0):
    copies = []
    for number in range(4):
        copies.append({"cell": f"u_resets.rst_core_sync$region{number}", "bel": f"X{10 * number}/Y40/SLICEA.FF0",
                       "clock": "$glbnet$core_clk", "net": f"rst_core$region{number}", "users": 120,
                       "unrouted_users": 0, "lsr_worst_ps": worst_ps - 300 * number,
                       "lsr_worst_sink": f"load{number}", "data_route": route(3000),
                       "destinations": {"TRELLIS_FF.LSR@$glbnet$core_clk": 118, "TRELLIS_FF.CE@$glbnet$core_clk": 2}})
    figures["globals"].append({
        "dcca": "u_resets.u_rst_core_net", "bel": "", "net": "rst_core", "wires": 1 if left else 0,
        "users": left, "unrouted_users": 0, "user_ports": {"TRELLIS_FF.LSR": left} if left else {},
        "release": {"cell": "u_resets.rst_core_sync", "clock": "$glbnet$core_clk", "route_to_dcca": route(1500),
                    "destinations": {"TRELLIS_FF.LSR@$glbnet$core_clk": left} if left else {},
                    "copies": copies}})


def test_release_over_copies_passes(tmp_path):
    figures = copy.deepcopy(good())
    reset_on_copies(figures)
    done = run(tmp_path, figures)
    assert done.returncode == 0, done.stdout
    assert "recovery slack, 472 set-reset pins on core_clk, 4 copies" in done.stdout


@pytest.mark.parametrize("change, message", [
    (lambda figures: reset_on_copies(figures, worst_ps=9800), "Release rst_core: recovery slack, 472"),
    (lambda figures: reset_on_copies(figures, left=30), "30 loads left on rst_core"),
])
def test_release_over_copies_fails(tmp_path, change, message):
    figures = copy.deepcopy(good())
    change(figures)
    done = run(tmp_path, figures)
    assert done.returncode == 1, done.stdout
    assert message in done.stdout, done.stdout


def test_release_copy_unrouted_fails(tmp_path):
    figures = copy.deepcopy(good())
    reset_on_copies(figures)
    figures["globals"][-1]["release"]["copies"][2]["unrouted_users"] = 3
    done = run(tmp_path, figures)
    assert done.returncode == 1
    assert "copy u_resets.rst_core_sync$region2" in done.stdout
