#!/usr/bin/env python3
"""Comparison of two builds of one layout"""

import hashlib
import sys
import time

BLOCK = 16 << 20
PROGRESS = 32 << 20
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
# BGNLIB and BGNSTR carry twelve 2-byte dates (modification and access)
# ahead of anything else, and only those 24 bytes may differ.
DATES = {BGNLIB, BGNSTR}
DATE_BYTES = 24
RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB",
    0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH",
    0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE",
    0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
    0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING",
    0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS",
    0x2A: "NODETYPE", 0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX",
    0x2E: "BOXTYPE", 0x2F: "PLEX", 0x30: "BGNEXTN", 0x31: "ENDEXTN",
}


class GdsDifference(Exception):
    pass


def record_name(record_type):
    return f"{RECORD_NAMES.get(record_type, 'unknown')} (0x{record_type:02x})"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(BLOCK), b""):
            digest.update(chunk)
    return digest.hexdigest()


def walk(block, limit):
    """Walk the whole records of a block.

    Return the end of the last whole record, the offsets of the records
    that carry dates, the record count and whether ENDLIB was reached.
    """
    position = 0
    dated = []
    count = 0
    while position + 4 <= limit:
        length = (block[position] << 8) | block[position + 1]
        if length < 4:
            return position, dated, count, False, length
        if position + length > limit:
            break
        record_type = block[position + 2]
        if record_type in DATES:
            dated.append(position)
        count += 1
        position += length
        if record_type == ENDLIB:
            return position, dated, count, True, None
    return position, dated, count, False, None


def first_difference(block_a, block_b, end, index, offset):
    """Find the first record of the block that differs beyond its dates."""
    position = 0
    while position < end:
        length = (block_a[position] << 8) | block_a[position + 1]
        record_type = block_a[position + 2]
        where = f"GDS record {index}, {record_name(record_type)} of {length} bytes at byte {offset + position}"
        if position + 4 > len(block_b):
            raise GdsDifference(f"GDS_B ends before {where}")
        if block_a[position:position + 4] != block_b[position:position + 4]:
            length_b = (block_b[position] << 8) | block_b[position + 1]
            raise GdsDifference(f"{where}: GDS_B has {record_name(block_b[position + 2])} "
                                f"of {length_b} bytes in its place")
        record_a = bytearray(block_a[position:position + length])
        record_b = bytearray(block_b[position:position + length])
        if len(record_b) < length:
            raise GdsDifference(f"GDS_B ends inside {where}")
        if record_type in DATES:
            record_a[4:4 + DATE_BYTES] = bytes(min(DATE_BYTES, length - 4))
            record_b[4:4 + DATE_BYTES] = bytes(min(DATE_BYTES, length - 4))
        if record_a != record_b:
            byte = next(number for number in range(length) if record_a[number] != record_b[number])
            raise GdsDifference(f"{where}: data differs at byte {offset + position + byte}")
        position += length
        index += 1
    raise GdsDifference(f"the GDS files differ after byte {offset}, but no record differs")


def compare_gds(path_a, path_b):
    """Return the record count and the number of records with other dates."""
    records = 0
    dates_differ = 0
    offset = 0
    reported = 0
    rest_a = b""
    rest_b = b""
    with open(path_a, "rb") as file_a, open(path_b, "rb") as file_b:
        while True:
            chunk_a = file_a.read(BLOCK)
            chunk_b = file_b.read(BLOCK)
            block_a = rest_a + chunk_a
            block_b = rest_b + chunk_b
            end, dated, count, ended, bad_length = walk(block_a, len(block_a))
            if bad_length is not None:
                raise GdsDifference(f"GDS_A has a record of {bad_length} bytes at byte {offset + end}")

            # Compare whole records, first as they are, then with the dates cleared
            same = block_a[:end] == block_b[:end]
            if not same:
                masked_a = bytearray(block_a[:end])
                masked_b = bytearray(block_b[:end])
                for position in dated:
                    length = (block_a[position] << 8) | block_a[position + 1]
                    span = slice(position + 4, position + 4 + min(DATE_BYTES, length - 4))
                    if masked_a[span] != masked_b[span]:
                        dates_differ += 1
                    masked_a[span] = bytes(span.stop - span.start)
                    masked_b[span] = bytes(span.stop - span.start)
                if masked_a != masked_b:
                    first_difference(block_a, block_b, end, records, offset)
            records += count
            offset += end

            if ended:
                tail_a = block_a[end:] + file_a.read()
                tail_b = block_b[end:] + file_b.read()
                if tail_a != tail_b:
                    raise GdsDifference(f"the GDS bytes after ENDLIB (record {records - 1}) differ: "
                                        f"{len(tail_a)} in GDS_A, {len(tail_b)} in GDS_B")
                return records, dates_differ
            if not chunk_a:
                raise GdsDifference(f"GDS_A ends at byte {offset + len(block_a) - end} without ENDLIB")
            rest_a = block_a[end:]
            rest_b = block_b[end:]
            if offset - reported >= PROGRESS:
                print(f"compare: {offset >> 20} MB, {records} records the same", flush=True)
                reported = offset


def main(args):
    if len(args) != 4:
        sys.exit("usage: scripts/compare_layouts.py DEF_A DEF_B GDS_A GDS_B")
    def_a, def_b, gds_a, gds_b = args
    failures = 0

    # DEF byte for byte
    print(f"compare: DEF {def_a} and {def_b}", flush=True)
    try:
        sum_a = sha256(def_a)
        sum_b = sha256(def_b)
        print(f"DEF_A sha256 {sum_a}")
        print(f"DEF_B sha256 {sum_b}")
        if sum_a == sum_b:
            print("ok   the DEF files are the same byte for byte")
        else:
            print("FAIL the DEF files differ")
            failures += 1
    except OSError as error:
        print(f"FAIL {error}")
        failures += 1

    # GDS record by record
    print(f"compare: GDS {gds_a} and {gds_b}", flush=True)
    start = time.monotonic()
    try:
        records, dates_differ = compare_gds(gds_a, gds_b)
        print(f"ok   the GDS files have the same {records} records, "
              f"apart from the dates of {dates_differ} BGNLIB and BGNSTR records "
              f"({time.monotonic() - start:.1f} s)")
    except GdsDifference as difference:
        print(f"FAIL {difference}")
        failures += 1
    except OSError as error:
        print(f"FAIL {error}")
        failures += 1

    if failures:
        print(f"layout comparison FAILED ({failures})")
        return 1
    print("layout comparison passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
