# Banned cells and their replacements
BANNED = "sg13g2_mux4_1 sg13g2_xor2_1 sg13g2_xnor2_1"

# Replacement rules
# Each rule lists its cells as (role, master, connections). A connection names a pin of the banned cell,
# or another cell's role for the internal net that role drives. The role "out" drives the original output net.
# Cells that drive more than ECO_STRONG_LOAD_PF get the double-strength form.
# XOR(A,B) = !(A*B + !(A+B)), XNOR(A,B) = !((A+B) * !(A*B)) = A*B + !(A+B)
RULES = {
    "sg13g2_xor2_1": {
        "weak": [("out", "sg13g2_a21oi_1", {"A1": "A", "A2": "B", "B1": "nor", "Y": "X"}),
                 ("nor", "sg13g2_nor2_1", {"A": "A", "B": "B", "Y": "nor"})],
        "strong": [("out", "sg13g2_a21oi_2", {"A1": "A", "A2": "B", "B1": "nor", "Y": "X"}),
                   ("nor", "sg13g2_nor2_1", {"A": "A", "B": "B", "Y": "nor"})],
    },
    # The kit has no o21ai_2, so a strongly loaded XNOR takes the non-inverting a21o_2 form.
    "sg13g2_xnor2_1": {
        "weak": [("out", "sg13g2_o21ai_1", {"A1": "A", "A2": "B", "B1": "nand", "Y": "Y"}),
                 ("nand", "sg13g2_nand2_1", {"A": "A", "B": "B", "Y": "nand"})],
        "strong": [("out", "sg13g2_a21o_2", {"A1": "A", "A2": "B", "B1": "nor", "X": "Y"}),
                   ("nor", "sg13g2_nor2_1", {"A": "A", "B": "B", "Y": "nor"})],
    },
    # The select that arrives later drives the last stage, whose drive follows the load.
    "sg13g2_mux4_1": {
        "weak": [("out", "sg13g2_mux2_1", {"A0": "low", "A1": "high", "S": "S1", "X": "X"}),
                 ("low", "sg13g2_mux2_1", {"A0": "A0", "A1": "A1", "S": "S0", "X": "low"}),
                 ("high", "sg13g2_mux2_1", {"A0": "A2", "A1": "A3", "S": "S0", "X": "high"})],
        "strong": [("out", "sg13g2_mux2_2", {"A0": "low", "A1": "high", "S": "S1", "X": "X"}),
                   ("low", "sg13g2_mux2_1", {"A0": "A0", "A1": "A1", "S": "S0", "X": "low"}),
                   ("high", "sg13g2_mux2_1", {"A0": "A2", "A1": "A3", "S": "S0", "X": "high"})],
        "weak_s0_last": [("out", "sg13g2_mux2_1", {"A0": "even", "A1": "odd", "S": "S0", "X": "X"}),
                         ("even", "sg13g2_mux2_1", {"A0": "A0", "A1": "A2", "S": "S1", "X": "even"}),
                         ("odd", "sg13g2_mux2_1", {"A0": "A1", "A1": "A3", "S": "S1", "X": "odd"})],
        "strong_s0_last": [("out", "sg13g2_mux2_2", {"A0": "even", "A1": "odd", "S": "S0", "X": "X"}),
                           ("even", "sg13g2_mux2_1", {"A0": "A0", "A1": "A2", "S": "S1", "X": "even"}),
                           ("odd", "sg13g2_mux2_1", {"A0": "A1", "A1": "A3", "S": "S1", "X": "odd"})],
    },
}
