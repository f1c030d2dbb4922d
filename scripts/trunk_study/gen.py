# Writes the buffer chains, their wire parasitics and the case list of the trunk repeater study.
import sys, itertools
# chain of N buffers, each driving L um of wire to the next buffer's A pin
N = 10
SEG = 20
layers = {"M6": (0.0118619, 0.176146), "M7": (0.0125311, 0.147030)}
masters = ["BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L",
           "BUFx12f_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL", "BUFx24_ASAP7_75t_SL"]
spacings = [40, 60, 80, 100, 120, 140, 160]
cases = []
for m in masters:
    with open(f"chain_{m}.v", "w") as f:
        f.write("module chain (in, out);\ninput in;\noutput out;\n")
        f.write("".join(f"wire n{i};\n" for i in range(N + 1)))
        f.write("assign out = n%d;\n" % N)
        f.write(f"{m} b0 (.A(in), .Y(n0));\n")
        for i in range(1, N + 1):
            f.write(f"{m} b{i} (.A(n{i-1}), .Y(n{i}));\n")
        f.write("endmodule\n")
    for layer, (r, c) in layers.items():
        for L in spacings:
            name = f"{m}_{layer}_{L}"
            with open(f"{name}.spef", "w") as f:
                f.write('*SPEF "IEEE 1481-1998"\n*DESIGN "chain"\n*DATE "x"\n*VENDOR "x"\n*PROGRAM "x"\n*VERSION "x"\n')
                f.write('*DESIGN_FLOW "x"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n')
                f.write("*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n")
                for i in range(N):
                    net = f"n{i}"
                    total = c * L
                    f.write(f"*D_NET {net} {total:.4f}\n*CONN\n*I b{i}:Y O\n*I b{i+1}:A I\n*CAP\n")
                    nodes = [f"b{i}:Y"] + [f"{net}:{k}" for k in range(1, SEG)] + [f"b{i+1}:A"]
                    cseg = c * L / SEG
                    idx = 1
                    for k, node in enumerate(nodes):
                        cap = cseg / 2 if k in (0, SEG) else cseg
                        f.write(f"{idx} {node} {cap:.5f}\n"); idx += 1
                    f.write("*RES\n")
                    rseg = r * L / SEG
                    for k in range(SEG):
                        f.write(f"{k+1} {nodes[k]} {nodes[k+1]} {rseg:.6f}\n")
                    f.write("*END\n\n")
            cases.append((m, layer, L, name))
with open("cases.tcl", "w") as f:
    f.write("set cases {\n" + "".join(f"  {{{m} {layer} {L} {name}}}\n" for m, layer, L, name in cases) + "}\n")
