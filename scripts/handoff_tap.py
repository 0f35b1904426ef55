#!/usr/bin/env python3
"""TAP instruction description for the hand-off, read from the RTL and held to the interface page."""
import argparse
import re
import sys


def find(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise ValueError(f"{where}: found no match for {pattern!r}")
    return match


def read_tap(path):
    """Instruction register, opcodes, data register lengths and captures of the TAP."""
    text = open(path).read()
    tap = {"ir_length": int(find(r"logic \[(\d+):0\]\s+instruction;", text, path).group(1)) + 1}
    tap["opcodes"] = {name: int(value, 16) for name, value in
                      re.findall(r"localparam logic \[\d+:0\] IR_(\w+) = \d+'h([0-9A-Fa-f]+);", text)}
    tap["idcode"] = int(find(r"localparam logic \[31:0\] IDCODE = 32'h([0-9A-Fa-f]+);", text, path).group(1), 16)
    tap["ir_capture"] = find(r"CAPTURE_IR:\s+instruction_shift <= \d+'b([01]+);", text, path).group(1)
    tap["reset"] = find(r"TEST_LOGIC_RESET:\s+instruction <= IR_(\w+);", text, path).group(1)
    widths = {"DATA_WIDTH": int(find(r"localparam int DATA_WIDTH = (\d+);", text, path).group(1))}

    # Data register lengths from the shift step of each instruction
    shift = find(r"state == SHIFT_DR\) begin\s+unique case \(instruction\)(.*?)endcase", text, path, re.S).group(1)
    tap["lengths"] = {}
    for name, high in re.findall(r"IR_(\w+):\s+data_shift(?:\[\S+:0\])? <= \{jtag_tdi, data_shift\[(\S+):1\]\};",
                                 shift):
        tap["lengths"][name] = eval(high, {}, widths) + 1
    if not re.search(r"default:\s+data_shift\[0\] <= jtag_tdi;", shift):
        raise ValueError(f"{path}: the other instructions do not shift one bit")
    tap["default_length"] = 1

    # The BIST result register: flags at the bottom, results above
    capture = find(r"IR_MBIST_RESULT: data_shift <= \{bist_done_sync \? bist_result : (\d+)'d0,\s*"
                   r"bist_busy_sync, bist_done_sync\};", text, path)
    tap["result_bits"] = int(capture.group(1))
    tap["result_offset"] = 2
    tap["start_bit"] = int(find(r"instruction == IR_MBIST_START && data_shift\[(\d+)\]", text, path).group(1))
    find(r"always_ff @\(negedge jtag_tck or negedge jtag_rst_n\) begin\s+if \(!jtag_rst_n\) begin\s+jtag_tdo <=",
         text, path)
    return tap


def read_results(sequencer, top, line_sequencer):
    """Stride, fields and count of the BIST results, the stripe and bank of each SRAM, and the
    STATUS fields."""
    text = open(sequencer).read()
    loop = find(r"for \(int k = 0; k < (\d+); k\+\+\) begin\s+"
                r"bist_result\[(\d+)\*k\] <= stripe_bist_fail\[k\];\s+"
                r"bist_result\[(\d+)\*k\+(\d+) \+: (\d+)\] <= stripe_bist_fail_address\[(\d+)\*k \+: \d+\];",
                text, sequencer)
    count, stride, stride_again, address_offset, address_bits, address_stride = map(int, loop.groups())
    if stride != stride_again or address_stride != address_bits:
        raise ValueError(f"{sequencer}: the result fields do not repeat evenly")
    text = open(top).read()
    srams = {}
    for stripe, high, low in re.findall(r"u_stripe(\d+) \(.*?\.bist_fail\(stripe_bist_fail\[(\d+):(\d+)\]\)",
                                        text, re.S):
        for bank in range(int(high) - int(low) + 1):
            srams[int(low) + bank] = (int(stripe), bank)
    if sorted(srams) != list(range(count)):
        raise ValueError(f"{top}: the stripes' fail flags do not cover SRAMs 0 to {count - 1}")
    find(r"\.status_value\(\{invalid_count, discard_count\}\)", text, top)
    invalid_bits = int(find(r"logic \[(\d+):0\]\s+invalid_count;", text, top).group(1)) + 1
    discard_bits = int(find(r"logic \[(\d+):0\]\s+discard_count;", text, top).group(1)) + 1
    stripes = sorted(int(stripe) for stripe, bit in
                     re.findall(r"u_stripe(\d+) \(.*?\.seq_discard\(seq_discard\[(\d+)\]\)", text, re.S)
                     if stripe == bit)
    width = int(find(r"discard_count\[(\d+)\*s \+: \1\] <= discard_count", open(line_sequencer).read(),
                     line_sequencer).group(1))
    if stripes != list(range(4)) or discard_bits != 4 * width:
        raise ValueError(f"{top}: the discard counts are not {width} bits for each of stripes 0 to 3")
    return {"count": count, "stride": stride, "address_offset": address_offset, "address_bits": address_bits,
            "srams": srams, "count_bits": width, "invalid_bits": invalid_bits, "discard_bits": discard_bits}


def read_doc(path):
    """Rows of the instruction table on the interface page."""
    text = open(path).read()
    section = find(r"\nTest access port\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, path, re.S).group(1)
    rows = []
    for block in re.split(r"\n   \* - ", section)[1:]:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"\n     - ", block)]
        rows.append(cells)
    if not rows or rows[0][:3] != ["Opcode", "Instruction", "Length"]:
        raise ValueError(f"{path}: no instruction table under Test access port")
    return re.sub(r"\s+", " ", section), rows[1:]


def compare(tap, results, section, rows):
    """Differences between the RTL and the interface page."""
    found = []
    if f"{tap['ir_length']}-bit instruction register" not in section:
        found.append(f"instruction register: RTL {tap['ir_length']} bits")
    if f"Capture-IR loads 0b{tap['ir_capture']}" not in section:
        found.append(f"Capture-IR: RTL loads 0b{tap['ir_capture']}")
    if f"Test-Logic-Reset selects {tap['reset']}" not in section:
        found.append(f"Test-Logic-Reset: RTL selects {tap['reset']}")
    named = {}
    for opcode, name, length, register in rows:
        if opcode == "others":
            if int(length) != tap["default_length"]:
                found.append(f"other opcodes: page {length} bits, RTL {tap['default_length']}")
            continue
        value = int(opcode, 16)
        named[name] = value
        rtl_value = tap["opcodes"].get(name, value if name == "BYPASS" else None)
        if rtl_value != value:
            found.append(f"{name}: page opcode {opcode}, RTL {rtl_value}")
        if name == "BYPASS" and value in tap["opcodes"].values():
            found.append(f"BYPASS: opcode {opcode} selects another instruction in the RTL")
        rtl_length = tap["lengths"].get(name, tap["default_length"])
        if int(length) != rtl_length:
            found.append(f"{name}: page {length} bits, RTL {rtl_length}")
    for name in tap["opcodes"]:
        if name not in named:
            found.append(f"{name}: in the RTL, not on the page")
    idcode = rows[[row[1] for row in rows].index("IDCODE")][3] if "IDCODE" in named else ""
    if f"0x{tap['idcode']:08X}" not in idcode:
        found.append(f"IDCODE: RTL 0x{tap['idcode']:08X}")
    result = rows[[row[1] for row in rows].index("MBIST_RESULT")][3] if "MBIST_RESULT" in named else ""
    fail = tap["result_offset"]
    first = fail + results["address_offset"]
    last = first + results["address_bits"] - 1
    stride = results["stride"]
    expected = [f"Bit 0 done, bit 1 busy", f"bit {fail} + {stride}k fail",
                f"bits {first} + {stride}k to {last} + {stride}k the first failing address", "k = 3s + b"]
    found += [f"MBIST_RESULT: page lacks '{text}'" for text in expected if text not in result]
    if any(results["srams"][3 * stripe + bank] != (stripe, bank) for stripe in range(4) for bank in range(3)):
        found.append("MBIST_RESULT: the RTL does not number SRAMs as k = 3s + b")
    if tap["result_bits"] + tap["result_offset"] != tap["lengths"].get("MBIST_RESULT"):
        found.append("MBIST_RESULT: flags and results do not fill the register")
    status = rows[[row[1] for row in rows].index("STATUS")][3] if "STATUS" in named else ""
    width = results["count_bits"]
    top = results["discard_bits"] + results["invalid_bits"] - 1
    expected = [f"Bits [{width}s+{width - 1}:{width}s] the discard count of stripe s",
                f"bits [{top}:{results['discard_bits']}] the count of invalid headers"]
    found += [f"STATUS: page lacks '{text}'" for text in expected if text not in status]
    if top + 1 != tap["lengths"].get("STATUS"):
        found.append("STATUS: the counts do not fill the register")
    return found


def write_description(path, tap, results):
    opcodes = dict(sorted(tap["opcodes"].items(), key=lambda item: item[1]))
    bypass = (1 << tap["ir_length"]) - 1
    count = results["count"]
    registers = {
        "IDCODE": f"captures 0x{tap['idcode']:08X}",
        "MBIST_START": f"captures 0; Update-DR with bit {tap['start_bit']} set starts a BIST run on all {count} "
                       "SRAMs, unless one is busy",
        "MBIST_RESULT": "captures done, busy and, while done is set, the results below",
        "STATUS": "captures the snapshot taken at the last Update-IR that selected STATUS",
    }
    lines = [
        "# dmu_top TAP instructions, written by scripts/handoff_tap.py from the RTL of the TAP,",
        "# the BIST sequencer and the top, and held to the interface page",
        "",
        "Instruction register",
        f"  length            {tap['ir_length']} bits",
        f"  Capture-IR        loads 0b{tap['ir_capture']}",
        f"  Test-Logic-Reset  selects {tap['reset']}",
        "  Every register shifts least significant bit first. TDO changes on the falling edge",
        "  of TCK and is 0 outside Shift-IR and Shift-DR.",
        "",
        "Instructions",
        f"  {'opcode':<8}{'instruction':<14}{'length':>6}  data register",
    ]
    for name, value in opcodes.items():
        lines.append(f"  0x{value:X}     {name:<14}{tap['lengths'].get(name, tap['default_length']):>6}  "
                     f"{registers[name]}")
    lines.append(f"  0x{bypass:X}     {'BYPASS':<14}{tap['default_length']:>6}  captures 0")
    others = sorted(set(range(bypass + 1)) - set(opcodes.values()) - {bypass})
    lines.append(f"  {'others':<8}{'BYPASS':<14}{tap['default_length']:>6}  "
                 f"{', '.join(f'0x{value:X}' for value in others)}")

    lines += ["", f"MBIST_RESULT bits, {tap['lengths']['MBIST_RESULT']} in all",
              f"  {'bit':>7}  {'field':<22}{'stripe':>6}{'bank':>6}  RTL instance",
              f"  {0:>7}  done", f"  {1:>7}  busy"]
    for sram in range(count):
        stripe, bank = results["srams"][sram]
        fail = tap["result_offset"] + results["stride"] * sram
        first = fail + results["address_offset"]
        last = first + results["address_bits"] - 1
        instance = f"u_stripe{stripe}.u_bank{bank}"
        lines.append(f"  {fail:>7}  {'fail':<22}{stripe:>6}{bank:>6}  {instance}")
        lines.append(f"  {f'{last}:{first}':>7}  {'first failing address':<22}{stripe:>6}{bank:>6}  {instance}")

    lines += ["", f"STATUS bits, {tap['lengths']['STATUS']} in all", f"  {'bit':>7}  field"]
    width = results["count_bits"]
    for stripe in range(4):
        lines.append(f"  {f'{width * stripe + width - 1}:{width * stripe}':>7}  discarded line count of stripe "
                     f"{stripe}, saturating")
    top = results["discard_bits"] + results["invalid_bits"] - 1
    invalid = f"{top}:{results['discard_bits']}"
    lines.append(f"  {invalid:>7}  invalid header count, saturating at {(1 << results['invalid_bits']) - 1}")
    lines += ["", "Both counts are cleared by rst_n alone. Spend at least four TCK cycles in",
              "Run-Test/Idle after the Update-IR that selects STATUS before Capture-DR."]
    with open(path, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tap", default="rtl/dmu_jtag_tap.sv")
    parser.add_argument("--sequencer", default="rtl/dmu_mbist_seq.sv")
    parser.add_argument("--top", default="rtl/dmu_top.sv")
    parser.add_argument("--line-sequencer", default="rtl/dmu_line_seq.sv")
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"handoff_tap: reading {args.tap}, {args.sequencer}, {args.top} and {args.doc}")
    tap = read_tap(args.tap)
    results = read_results(args.sequencer, args.top, args.line_sequencer)
    section, rows = read_doc(args.doc)
    differences = compare(tap, results, section, rows)
    for difference in differences:
        print(f"handoff_tap: page and RTL differ, {difference}")
    if differences:
        sys.exit(1)
    write_description(args.out, tap, results)
    print(f"handoff_tap: {len(tap['opcodes']) + 1} instructions agree with the page, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        print(f"handoff_tap: {error}", file=sys.stderr)
        sys.exit(1)
