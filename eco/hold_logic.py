# cells: label, kind, input nets in pin order; a name of another cell stands for its output. the hold flip-flop
# keeps the bit inverted on QN, and hold_on is the bit itself
# the request decode of links 0 and 1: a write of 0x06, and the write status widened to it at the flip-flop
DECODE = [
    ("addr_hi",      "NAND2", ["b17", "b18"]),
    ("write_req",    "NAND2", ["zero_bits", "write_op"]),
    ("write_hold",   "NOR2",  ["addr_hi", "write_req"]),
    ("status_w_n",   "NOR2",  ["write_ok", "write_hold"]),
    ("status_w",     "INV",   ["status_w_n"]),
]
COMMON = [
    ("take_hold_n",  "NAND2", ["take", "write_hold"]),
    ("take_hold",    "INV",   ["take_hold_n"]),
    ("hold_next_n",  "OAI22", ["take_hold_n", "b24", "take_hold", "hold_on"]),
    ("hold_d",       "NOR2",  ["hold_next_n", "rst_cfg"]),
    ("hold_n",       "DFF",   ["clk_leaf", "hold_d"]),
    ("hold_on",      "INV",   ["hold_n"]),
    ("pend_hi_n",    "NAND2", ["pend_upper", "pend_mid"]),
    ("pend_lo_n",    "NAND2", ["pend_a1", "pend_a0_n"]),
    ("pend_hold",    "NOR2",  ["pend_hi_n", "pend_lo_n"]),
]

# per link: the nets of release 2.1's netlist that the common cells read, and the cells where the netlists of the
# links differ, each with the pins of release 2.1 cells that move onto its output
LINKS = {
 0: dict(
    nets=dict(b16="_022340_", b17="_022341_", b18="_022342_", b24="_023782_", nb16="_003732_", nb17="_003733_",
              zero_bits="_023004_", write_op="_023006_", write_ok="_023007_", take="_022941_", rst_cfg="net3456",
              clk_leaf="clknet_leaf_67_net1338",
              pend_upper="_022950_", pend_mid="_022951_", pend_a1="_022294_", pend_a0_n="_003268_"),
    cells=[
      ("read_known",  "NAND2", ["b17", "b16"], [("_095041_", "A2")]),
      ("lock_count",  "NOR2",  ["net3242", "hold_on"], []),
      ("lock_count_n","INV",   ["lock_count"], [("_118383_", "B"), ("_118385_", "B")]),
      ("uncorr_count","NOR2",  ["net6316", "hold_on"], []),
      ("uncorr_count_n","INV", ["uncorr_count"], [("_118362_", "B"), ("_118364_", "B")]),
      ("corr_count",  "NOR2",  ["_013989_", "hold_on"], [("_082540_", "B")]),
      ("corr_count_n","INV",   ["corr_count"], [("_082539_", "B"), ("_082541_", "B1"), ("_082541_", "B2"), ("_118309_", "C"), ("_118492_", "A2")]),
      ("read_bit",    "AOI22", ["pend_hold", "hold_on", "_022953_", "_022953_"], [("_082496_", "B")]),
    ],
    status_d=("u_fec.gen_link[0].u_link_registers.pend_status[1]$_DFF_P_", "D")),
 1: dict(
    nets=dict(b16="_025011_", b17="_025012_", b18="_025013_", b24="_026753_", nb16="_003827_", nb17="_003828_",
              zero_bits="_025708_", write_op="_025710_", write_ok="_025711_", take="_025694_", rst_cfg="net3427",
              clk_leaf="clknet_leaf_15_net1338",
              pend_upper="_026481_", pend_mid="_026521_", pend_a1="_026545_", pend_a0_n="_003422_"),
    cells=[
      ("read_known",  "NAND2", ["b17", "b16"], [("_099207_", "A1")]),
      # lock lost lands on M5 at both counter pins: the inverter's pin keeps it, and the gate reads its output
      ("lock_count",  "NOR2",  ["_026971_", "hold_on"], [("_125775_", "B")]),
      ("lock_count_n","INV",   ["lock_count"], [("_125778_", "B")]),
      ("uncorr_count","NOR2",  ["_013991_", "hold_on"], [("_120750_", "B")]),
      ("uncorr_count_n","INV", ["uncorr_count"], [("_120633_", "A")]),
      # the router finds no legal way onto the counters' pins beside their neighbours, so the flip-flop's output
      # moves instead: its old net keeps the six counter pins and is driven by the gated event
      ("corr_raw",    "WIRE",  [], [("u_fec.gen_link[1].u_chien_forney.corr_evt$_DFFE_PP_", "QN"), ("_085848_", "A"),
                                    ("u_fec.gen_link[1].u_chien_forney.held_corr$_DFFE_PP_", "SI")]),
      ("corr_count",  "NOR2",  ["corr_raw", "hold_on"], []),
      ("corr_count_n","INV",   ["corr_count"], []),
      ("read_bit_n",  "AOI22", ["pend_hold", "hold_on", "_051978_", "_051978_"], []),
      ("read_bit",    "INV",   ["read_bit_n"], [("_129401_", "B3")]),
    ],
    outputs=dict(corr_count_n="_013993_"),
    status_d=("u_fec.gen_link[1].u_link_registers.pend_status[1]$_DFF_P_", "D")),
 2: dict(
    nets=dict(b16="_016461_", b17="_017074_", b18="_017075_", b24="_017076_", nb16="_003922_", nb17="_003923_", nb18="_003924_",
              zero_bits="_016934_", write_op="_016982_", write_ok="_030127_", take="_016890_", rst_cfg="net5869",
              clk_leaf="clknet_leaf_41_net1338",
              pend_upper="_016907_", pend_mid="_016908_", pend_a1="_016445_", pend_a0_n="_003576_"),
    cells=[
      ("read_known",  "NOR2",  ["nb17", "nb16"], [("_089910_", "A1")]),
      # the write status reaches the control enable across the flip-flop's own pin, so the decode of 0x00 is
      # widened to 0x06 at its gate, and the control enable narrowed back to 0x00
      ("write_lo",    "NAND2", ["b17", "nb18"], [("_089536_", "C")]),
      ("write_hi",    "NAND2", ["nb17", "b18"], [("_089536_", "D")]),
      ("control_n",   "NAND2", ["write_ok", "nb17"], []),
      ("control",     "INV",   ["control_n"], [("_089889_", "B")]),
      ("write_hold_n","NAND2", ["write_ok", "b17"], []),
      ("write_hold",  "INV",   ["write_hold_n"], []),
      ("lock_count",  "NOR2",  ["net3244", "hold_on"], []),
      ("lock_count_n","INV",   ["lock_count"], [("_123852_", "A"), ("_124277_", "B")]),
      ("uncorr_count","NOR2",  ["_013995_", "hold_on"], []),
      ("uncorr_count_n","INV", ["uncorr_count"], [("_117342_", "A"), ("_117344_", "B")]),
      ("corr_count",  "NOR2",  ["_013997_", "hold_on"], []),
      ("corr_count_n","INV",   ["corr_count"], [("_080066_", "A"), ("_080067_", "A"), ("_080068_", "B1"), ("_080068_", "B2"), ("_117340_", "D"), ("_117429_", "B3")]),
      ("read_bit",    "AOI22", ["pend_hold", "hold_on", "_016910_", "_016910_"], [("_076509_", "C")]),
    ],
    decode=False),
}


def logic(link):
    """cells of one link: (label, kind, input nets, output net, moved pins)"""
    spec = LINKS[link]
    common = (DECODE if spec.get("decode", True) else []) + COMMON
    labels = {cell[0] for cell in common} | {cell[0] for cell in spec["cells"]}

    def net(item):
        if item in spec.get("outputs", {}):
            return spec["outputs"][item]
        if item in labels:
            return f"eco_link{link}_{item}"
        return spec["nets"].get(item, item)

    cells = []
    for label, kind, inputs in common:
        moves = [spec["status_d"]] if label == "status_w" else []
        cells.append((label, kind, [net(item) for item in inputs], net(label), moves))
    for label, kind, inputs, moves in spec["cells"]:
        cells.append((label, kind, [net(item) for item in inputs], net(label), moves))
    return cells
