from dataclasses import dataclass, field

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

BANK_VCCIO = {0: 3.3, 1: 2.5, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5}

IO_TYPE_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

LVDS_OUTPUT_LIMIT = 20  # output pairs the specification allows


@dataclass(frozen=True)
class Port:
    name: str
    direction: str  # in, out, inout
    io_type: str
    bank: int
    function: str  # what the pin carries, for the tables
    attributes: tuple = ()
    clock_mhz: float = 0.0  # input clocks only
    pin_function: str = ""  # required iodb.json function, if any

    @property
    def differential(self):
        return self.io_type == "LVDS"


@dataclass
class Group:
    title: str
    bank: int
    ports: list = field(default_factory=list)


def _bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


LVDS_IN = ("DIFFRESISTOR=100",)
FAST_33 = ("SLEWRATE=FAST", "DRIVE=8")
FAST_25 = ("SLEWRATE=FAST",)


def groups():
    radio_rx = Group("Radio RX", 7, [
        Port("radio_rx_clk", "in", "LVDS", 7, "forwarded clock, 300 MHz", LVDS_IN, 300.0, "PCLKT7_0"),
        *[Port(n, "in", "LVDS", 7, "data lane, 600 Mb/s", LVDS_IN) for n in _bus("radio_rx_data", 11)],
        Port("ref_clk", "in", "LVCMOS25", 7, "timing reference, 30.72 MHz", (), 30.72, "ULC_GPLL0T_IN"),
    ])
    radio_tx = Group("Radio TX", 6, [
        Port("radio_tx_clk", "out", "LVDS", 6, "forwarded clock, 300 MHz"),
        *[Port(n, "out", "LVDS", 6, "data lane, 600 Mb/s") for n in _bus("radio_tx_data", 11)],
        Port("osc_llc_clk", "in", "LVCMOS25", 6, "oscillator, 25 MHz", (), 25.0, "LLC_GPLL0T_IN"),
    ])
    fh_tx = Group("Fronthaul TX", 2, [
        Port("fh_tx_clk", "out", "LVDS", 2, "forwarded clock, 300 MHz"),
        *[Port(n, "out", "LVDS", 2, "data lane, 600 Mb/s") for n in _bus("fh_tx_data", 6)],
        Port("osc_urc_clk", "in", "LVCMOS25", 2, "oscillator, 25 MHz", (), 25.0, "URC_GPLL0T_IN"),
    ])
    fh_rx = Group("Fronthaul RX", 3, [
        Port("fh_rx_clk", "in", "LVDS", 3, "forwarded clock, 300 MHz", LVDS_IN, 300.0, "PCLKT3_0"),
        *[Port(n, "in", "LVDS", 3, "data lane, 600 Mb/s", LVDS_IN) for n in _bus("fh_rx_data", 6)],
        Port("osc_lrc_clk", "in", "LVCMOS25", 3, "oscillator, 25 MHz", (), 25.0, "LRC_GPLL0T_IN"),
    ])

    # SDRAM byte lanes sit at both ends of bank 0 with address and control between them
    def byte_lane(lane):
        return ([Port(n, "inout", "LVCMOS33", 0, "data", ("SLEWRATE=FAST",))
                 for n in _bus("sdram_dq", 32)[8 * lane:8 * lane + 8]]
                + [Port(f"sdram_dqm[{lane}]", "out", "LVCMOS33", 0, "data mask", FAST_33)])

    sdram = Group("SDRAM", 0, [
        *byte_lane(0), *byte_lane(1),
        Port("sdram_clk", "out", "LVCMOS33", 0, "clock, 98.304 MHz", FAST_33),
        Port("sdram_cke", "out", "LVCMOS33", 0, "clock enable", FAST_33),
        Port("sdram_cs_n", "out", "LVCMOS33", 0, "chip select", FAST_33),
        Port("sdram_ras_n", "out", "LVCMOS33", 0, "row strobe", FAST_33),
        Port("sdram_cas_n", "out", "LVCMOS33", 0, "column strobe", FAST_33),
        Port("sdram_we_n", "out", "LVCMOS33", 0, "write enable", FAST_33),
        *[Port(n, "out", "LVCMOS33", 0, "bank address", FAST_33) for n in _bus("sdram_ba", 2)],
        *[Port(n, "out", "LVCMOS33", 0, "address", FAST_33) for n in _bus("sdram_addr", 12)],
        *byte_lane(2), *byte_lane(3),
    ])

    rgmii = Group("RGMII and MDIO", 1, [
        Port("rgmii_rxc", "in", "LVCMOS25", 1, "receive clock, 125 MHz", (), 125.0, "PCLKT1_0"),
        Port("rgmii_rx_ctl", "in", "LVCMOS25", 1, "receive control"),
        *[Port(n, "in", "LVCMOS25", 1, "receive data") for n in _bus("rgmii_rxd", 4)],
        Port("rgmii_txc", "out", "LVCMOS25", 1, "transmit clock, 125 MHz", FAST_25),
        Port("rgmii_tx_ctl", "out", "LVCMOS25", 1, "transmit control", FAST_25),
        *[Port(n, "out", "LVCMOS25", 1, "transmit data", FAST_25) for n in _bus("rgmii_txd", 4)],
        Port("eth_mdc", "out", "LVCMOS25", 1, "management clock"),
        Port("eth_mdio", "inout", "LVCMOS25", 1, "management data", ("PULLMODE=UP",)),
    ])

    board = Group("Reset and alarms", 4, [
        Port("board_rst_n", "in", "LVCMOS33", 4, "board reset, active low", ("PULLMODE=UP",)),
        *[Port(n, "out", "LVCMOS33", 4, "alarm output") for n in _bus("alarm", 4)],
    ])

    return [radio_rx, radio_tx, fh_tx, fh_rx, sdram, rgmii, board]


def ports():
    return {port.name: port for group in groups() for port in group.ports}
