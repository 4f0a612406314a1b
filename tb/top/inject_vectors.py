"""Writes the vector sets of the error injection scenarios, in the file formats of skn_model.vectors,
on the uniform image and schema of the given seed:
python3 tb/top/inject_vectors.py --out DIR --seed S --frames | --toggles | --reset
--frames: entries 3001, 3003 and so on to 3021, bit 13k mod 137 of the k-th, and one row per entry
that reads it and no other bank word. keys.hex holds the keys with all eleven errors in place.
--toggles: entry 3001 with bits 5 and 130, 1,500 rows whose lookups each read that entry's bank
at least twice but never the entry, then one row that reads the entry. Its key is the clean one, as
after an even number of injections. bank_reads.txt holds the reads of that bank by the 1,500 rows.
--reset: entry 3005 with bit 77 and one row that reads it.
targets.txt lists "address bit0 bit1 two" per injection, counts.txt the corrected and uncorrectable
reads that each row makes, and meta.json the bank of the first target under the XOR hash.
"""
import argparse
import json
import os
import random
import sys

from skn_model.cases import make_image
from skn_model.image import bank_of, string_of, table_addresses
from skn_model.keys import evaluate
from skn_model.lookup import lookup
from skn_model.rows import make_row
from skn_model.schema import MAPPING
from skn_model.vectors import case_setup


def dictionary_of(image, address):
    for number, (base, size) in enumerate(image.descriptor):
        if base <= address < base + size:
            return number
    raise ValueError(f"entry {address} lies in no dictionary")


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="inject_vectors.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--frames", action="store_true")
    mode.add_argument("--toggles", action="store_true")
    mode.add_argument("--reset", action="store_true")
    args = parser.parse_args(argv)

    _, mapping, schema = case_setup("uniform", args.seed)
    _, _, image = make_image("uniform", args.seed)
    rng = random.Random(args.seed)

    if args.frames:
        targets = [(3001 + 2 * k, 13 * k % 137, 0, 0) for k in range(11)]
    elif args.toggles:
        targets = [(3001, 5, 130, 1)]
    else:
        targets = [(3005, 77, 0, 0)]

    # values found in the top table make no bank read
    shallow = [[image.entries[address] for _, address in table_addresses(*image.descriptor[number])]
               for number in range(4)]

    def row_reading(address):
        number = dictionary_of(image, address)
        values = [rng.choice(shallow[column.dictionary]) for column in schema.columns]
        values[[column.dictionary for column in schema.columns].index(number)] = image.entries[address]
        return make_row(schema, [string_of(value) for value in values])

    rows = []
    bank = bank_of(targets[0][0], mapping)[0]
    if args.toggles:
        # lookups that load the target's bank but never read the target
        pools, reads = [], {}
        for number in range(4):
            base, size = image.descriptor[number]
            pool = []
            for index in range(size):
                value = image.entries[base + index]
                probes = [address for _, address in lookup(image, number, value).probes]
                hits = sum(bank_of(address, mapping)[0] == bank for address in probes)
                if hits >= 2 and targets[0][0] not in probes:
                    pool.append(value)
                    reads[number, value] = hits
            pools.append(pool)
        bank_reads = 0
        for _ in range(1500):
            values = [rng.choice(pools[column.dictionary]) for column in schema.columns]
            bank_reads += sum(reads[column.dictionary, value] for column, value in zip(schema.columns, values))
            rows.append(make_row(schema, [string_of(value) for value in values]))
        rows.append(row_reading(targets[0][0]))
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "bank_reads.txt"), "w") as stream:
            stream.write(f"{bank_reads}\n")
    else:
        for address, *_ in targets:
            rows.append(row_reading(address))
        for address, first, second, two in targets:
            image.inject(address, first, second if two else None)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "image.hex"), "w") as stream:
        stream.writelines(f"{entry:032x}\n" for entry in image.entries)
    registers = schema.registers()
    registers[MAPPING] = 0
    with open(os.path.join(args.out, "schema.hex"), "w") as stream:
        stream.writelines(f"{address:04X} {value:08X}\n" for address, value in registers.items())
    open(os.path.join(args.out, "inject.txt"), "w").close()
    with open(os.path.join(args.out, "targets.txt"), "w") as stream:
        stream.writelines(f"{address} {first} {second} {two}\n" for address, first, second, two in targets)
    with open(os.path.join(args.out, "rows.hex"), "w") as rows_file, \
            open(os.path.join(args.out, "keys.hex"), "w") as keys_file, \
            open(os.path.join(args.out, "counts.txt"), "w") as counts_file:
        for row in rows:
            rows_file.write(row.hex() + "\n")
            result = evaluate(schema, image, row)
            keys_file.write(result.record().hex() + "\n")
            corrected = sum(item.result.corrected for item in result.lookups)
            uncorrectable = sum(item.result.uncorrectable for item in result.lookups)
            counts_file.write(f"{corrected} {uncorrectable}\n")
    meta = {"generated_by": "tb/top/inject_vectors.py", "command": " ".join(sys.argv), "seed": args.seed,
            "rows": len(rows), "targets": targets, "bank": bank}
    with open(os.path.join(args.out, "meta.json"), "w") as stream:
        json.dump(meta, stream, indent=1)
        stream.write("\n")
    print(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
