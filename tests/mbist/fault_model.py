#!/usr/bin/env python3

import argparse
import os
import pathlib
import sys

MODELS = {
    "1p": ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", {"a": "dr_r<=memory[ADDR_MUX];"}, "P_ADDR_WIDTH"),
    "2p": (
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        {"a": "dr_a_r<=mem_arr[A_ADDR_MUX];", "b": "dr_b_r<=mem_arr[B_ADDR_MUX];"},
        "P_ADDR_WIDTH",
    ),
}

FAULT_DECLARATIONS = """
reg fault_here;

function automatic bit fault_path_has(input string text, input string token);
  string piece;
  for (int i = 0; i + token.len() <= text.len(); i++) begin
    piece = text.substr(i, i + token.len() - 1);
    if (piece == token) begin
      return 1'b1;
    end
  end
  return 1'b0;
endfunction

initial begin : fault_arm
  string path;
  path = $sformatf("%m");
  fault_here = $test$plusargs("faults") && (ADDR_BITS_PARAM == {address_bits}){conditions};
  if (fault_here) begin
    $display("FAULT_ARMED port {port} address {address} bit {bit} stuck-at-{stuck} in %s", path);
  end
end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=sorted(MODELS), required=True)
    parser.add_argument("--port", choices=["a", "b"], default="a")
    parser.add_argument("--address-bits", type=int, required=True, help="P_ADDR_WIDTH of the faulty macro")
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--stuck", type=int, choices=[0, 1], required=True)
    parser.add_argument("--match", action="append", default=[],
                        help="text that the instance path must contain; repeatable")
    parser.add_argument("--output", required=True, help="file to write")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("fault_model: PDK_ROOT is not set")
    file_name, read_lines, width_param = MODELS[args.kind]
    if args.port not in read_lines:
        sys.exit(f"fault_model: a {args.kind} model has no port {args.port}")
    source = pathlib.Path(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", file_name)
    if not source.is_file():
        sys.exit(f"fault_model: missing {source}")
    text = source.read_text()

    read_line = read_lines[args.port]
    if text.count(read_line) != 1:
        sys.exit(f"fault_model: expected one '{read_line}' in {source}, found {text.count(read_line)}")
    anchor = "always @(posedge"
    if anchor not in text:
        sys.exit(f"fault_model: no '{anchor}' in {source}")

    # STUCK BIT ON THE READ PATH
    target, memory_read = read_line.split("<=")
    memory_read = memory_read.rstrip(";")
    address_net = memory_read[memory_read.index("[") + 1:-1]
    mask = f"({{{{(P_DATA_WIDTH-1){{1'b0}}}}, 1'b1}} << {args.bit})"
    forced = (f"({memory_read} | {mask})" if args.stuck else f"({memory_read} & ~{mask})")
    faulty = (f"{target}<=(fault_here && {address_net} == {args.address}) ? {forced} : {memory_read};")
    text = text.replace(read_line, faulty)

    conditions = "".join(f" && fault_path_has(path, \"{token}\")" for token in args.match)
    declarations = FAULT_DECLARATIONS.format(address_bits=args.address_bits, conditions=conditions,
                                             port=args.port.upper(), address=args.address, bit=args.bit,
                                             stuck=args.stuck).replace("ADDR_BITS_PARAM", width_param)
    position = text.index(anchor)
    text = text[:position] + declarations + "\n" + text[position:]

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main()
