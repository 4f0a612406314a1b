import pytest

from conftest import random_dictionary

from skn_model.image import build_image
from skn_model.keys import SwitchRefused, check_switch, make_key
from skn_model.rows import make_row
from skn_model.schema import COMMIT_SWITCH_BUSY, Column, Schema, SchemaError

COLUMN_BASE = 0x0100
STRING_MAX_BASE = 0x0120
KIND_CODES = {"unsigned": 1, "signed": 2, "string": 3}


def nullable_string(offset, dictionary, max_size):
    return Column("string", offset=offset, nullable=True, dictionary=dictionary,
                  max_size=max_size)


def widest_schema(signed_width):
    # four nullable strings on 4,095-entry dictionaries take 4 x 13 bits
    columns = [nullable_string(16 * d, d, 4095) for d in range(4)]
    columns.append(Column("unsigned", width=64, offset=0))
    columns.append(Column("signed", width=signed_width, offset=8))
    return Schema(columns)


def check_accepted(schema, bits):
    if schema.key_bits() != bits:
        raise AssertionError(f"key_bits() {schema.key_bits()}, expected {bits}")
    try:
        schema.validate()
    except SchemaError as error:
        raise AssertionError(f"{bits}-bit schema refused: {error}") from error


def check_refused(schema):
    try:
        schema.validate()
    except SchemaError:
        return
    raise AssertionError(f"{schema.key_bits()}-bit schema accepted")


# key width at write time

def test_exactly_128_bits_accepted():
    check_accepted(widest_schema(12), 128)


def test_129_bits_refused():
    schema = widest_schema(13)
    assert schema.key_bits() == 129
    check_refused(schema)


def test_one_more_dictionary_entry_widens_the_field():
    columns = [nullable_string(16 * d, d, 4096) for d in range(4)]
    columns.append(Column("unsigned", width=64, offset=0))
    columns.append(Column("signed", width=12, offset=8))
    schema = Schema(columns)
    assert schema.key_bits() == 132
    check_refused(schema)


@pytest.mark.parametrize("max_size, bits", [
    (1, 1), (2, 2), (3, 2), (100, 7), (511, 9), (512, 10), (4095, 12), (4096, 13),
    (16383, 14)])
def test_string_field_width(max_size, bits):
    check_accepted(Schema([Column("string", max_size=max_size)]), bits)
    check_accepted(Schema([Column("string", nullable=True, max_size=max_size)]), bits + 1)


def test_integer_field_width():
    check_accepted(Schema([Column("unsigned", width=1), Column("signed", width=64, offset=8,
                                                                nullable=True)]), 66)


def test_two_full_width_integers_accepted():
    check_accepted(Schema([Column("unsigned", width=64), Column("signed", width=64, offset=8)]),
                   128)
    check_refused(Schema([Column("unsigned", width=64),
                          Column("signed", width=64, offset=8, nullable=True)]))


@pytest.mark.parametrize("signed_width, bits, status", [(12, 128, 0), (13, 129, 1)])
def test_commit_status(signed_width, bits, status):
    assert widest_schema(signed_width).commit_status() == status | bits << 8


def test_commit_status_of_a_bad_field():
    schema = Schema([Column("unsigned", width=65)])
    assert schema.commit_status() & 0xFF == 2
    with pytest.raises(SchemaError) as refused:
        schema.validate()
    assert refused.value.status == 2


# other fields

@pytest.mark.parametrize("columns", [
    [],
    [Column("string", offset=16 * (i % 4), dictionary=i % 4, max_size=3) for i in range(5)],
    [Column("unsigned", width=0)],
    [Column("unsigned", width=65)],
    [Column("signed", width=8, offset=57)],
    [Column("string", offset=49, max_size=3)],
    [Column("string", max_size=0)],
    [Column("string", max_size=16384)],
    [Column("unsigned", width=1, offset=8 * i) for i in range(8)]
    + [Column("unsigned", width=1)],
], ids=["empty", "five strings", "width 0", "width 65", "integer offset", "string offset",
        "max 0", "max 16384", "nine columns"])
def test_bad_field_refused(columns):
    check_refused(Schema(columns))


def test_limits_accepted():
    columns = [Column("string", offset=48, dictionary=3, max_size=16383),
               Column("signed", width=64, offset=56)]
    check_accepted(Schema(columns), 78)
    columns = [Column("unsigned", width=1, offset=8 * i) for i in range(7)]
    columns.append(Column("string", offset=0, max_size=1))
    check_accepted(Schema(columns), 8)


# register image

def test_registers():
    columns = [
        Column("signed", width=17, offset=40, descending=True, nullable=True),
        Column("string", offset=48, descending=True, nullable=True, nulls_first=True,
               dictionary=3, max_size=16383),
        Column("unsigned", width=64, offset=0, nulls_first=True),
        Column("string", offset=7, dictionary=1, max_size=100),
    ]
    registers = Schema(columns).registers()
    expected = {
        COLUMN_BASE + 0: 2 | 1 << 2 | 1 << 3 | 17 << 5 | 40 << 12,
        COLUMN_BASE + 4: 3 | 1 << 2 | 1 << 3 | 1 << 4 | 48 << 12 | 3 << 18,
        COLUMN_BASE + 8: 1 | 1 << 4 | 64 << 5,
        COLUMN_BASE + 12: 3 | 7 << 12 | 1 << 18,
        STRING_MAX_BASE + 0: 16383,
        STRING_MAX_BASE + 4: 100,
    }
    for address, value in expected.items():
        assert registers.get(address) == value, hex(address)
    for address, value in registers.items():
        if address not in expected and COLUMN_BASE <= address < 0x0140:
            assert value == 0, hex(address)


def test_registers_round_trip(rng):
    columns = [
        Column("signed", width=17, offset=40, descending=True, nullable=True),
        Column("string", offset=48, nullable=True, nulls_first=True, dictionary=2,
               max_size=4095),
        Column("unsigned", width=5, offset=3),
    ]
    schema = Schema(columns)
    again = Schema.from_registers(schema.registers())
    assert again.registers() == schema.registers()
    assert again.key_bits() == schema.key_bits()


# switch against declared sizes

def image_with(rng, sizes):
    return build_image([random_dictionary(rng, n) if n is not None else None for n in sizes])


def test_switch_within_declared_size(rng):
    schema = Schema([Column("string", dictionary=0, max_size=1000),
                     Column("string", offset=16, dictionary=2, max_size=5)])
    check_switch(schema, image_with(rng, [1000, 16000 - 1005, 5, None]))
    check_switch(schema, image_with(rng, [0, None, 1, 7]))


def test_switch_over_declared_size_refused(rng):
    schema = Schema([Column("string", dictionary=0, max_size=1000),
                     Column("string", offset=16, dictionary=2, max_size=5)])
    with pytest.raises(SwitchRefused):
        check_switch(schema, image_with(rng, [1001, None, 5, None]))
    with pytest.raises(SwitchRefused):
        check_switch(schema, image_with(rng, [1000, None, 6, None]))


def test_switch_shared_dictionary_takes_smaller_size(rng):
    schema = Schema([Column("string", dictionary=1, max_size=4095),
                     Column("string", offset=16, dictionary=1, max_size=300)])
    check_switch(schema, image_with(rng, [None, 300, None, None]))
    with pytest.raises(SwitchRefused):
        check_switch(schema, image_with(rng, [None, 301, None, None]))


def test_refused_switch_keeps_the_old_image():
    schema = Schema([Column("string", max_size=3), Column("unsigned", width=8, offset=16)])
    old = build_image([[b"b", b"d", b"f"], None, None, None])
    new = build_image([[bytes([c]) for c in b"abcdefgh"], None, None, None])
    row = make_row(schema, [b"z", 0x5A])
    before = make_key(schema, old, row)
    with pytest.raises(SwitchRefused):
        check_switch(schema, new)
    assert make_key(schema, old, row) == before
    assert before[:2] == bytes([0b11010110, 0b10000000])


def test_commit_refused_below_the_loaded_dictionary(rng):
    # the commit is checked against the active image as well, since a smaller size would let
    # a rank overflow its field without any switch
    schema = Schema([Column("string", max_size=300), Column("unsigned", width=8, offset=16)])
    fits = image_with(rng, [300, None, None, None])
    larger = image_with(rng, [301, None, None, None])
    assert schema.commit_status(fits) == 0 | 17 << 8
    schema.validate(fits)
    assert schema.commit_status(larger) & 0xFF == 2
    with pytest.raises(SchemaError) as refused:
        schema.validate(larger)
    assert refused.value.status == 2


@pytest.mark.parametrize("columns", [
    [Column("string", max_size=300), Column("unsigned", width=8, offset=16)],
    [Column("unsigned", width=65)],
    [Column("unsigned", width=64), Column("signed", width=64, offset=8, nullable=True)],
], ids=["accepted", "bad field", "too wide"])
def test_commit_refused_while_a_switch_is_busy(rng, columns):
    # the busy switch decides the result ahead of every field, width and image check
    schema = Schema(columns)
    larger = image_with(rng, [301, None, None, None])
    for image in (None, larger):
        assert schema.commit_status(image, switch_busy=True) == COMMIT_SWITCH_BUSY
        with pytest.raises(SchemaError) as refused:
            schema.validate(image, switch_busy=True)
        assert refused.value.status == COMMIT_SWITCH_BUSY
    assert schema.commit_status() & 0xFF != COMMIT_SWITCH_BUSY


def test_oversized_dictionary_never_spills_into_the_next_field():
    # position 8 needs four bits, one more than the declared size gives
    schema = Schema([Column("string", max_size=3), Column("unsigned", width=8, offset=16)])
    image = build_image([[bytes([c]) for c in b"abcdefgh"], None, None, None])
    try:
        record = make_key(schema, image, make_row(schema, [b"z", 0x5A]))
    except SwitchRefused:
        return
    assert int.from_bytes(record[:16], "big") >> 118 & 0xFF == 0x5A


# the checks themselves

def test_acceptance_check_catches_129_bits():
    with pytest.raises(AssertionError):
        check_accepted(widest_schema(13), 129)
    with pytest.raises(AssertionError):
        check_accepted(widest_schema(12), 127)


def test_refusal_check_catches_128_bits():
    with pytest.raises(AssertionError):
        check_refused(widest_schema(12))


class WidthOnly:
    def __init__(self, bits):
        self.bits = bits

    def key_bits(self):
        return self.bits

    def validate(self):
        if self.bits > 128:
            raise SchemaError(1, "too wide")


def test_checks_catch_wrong_width_rule():
    with pytest.raises(AssertionError):
        check_accepted(WidthOnly(129), 129)
    with pytest.raises(AssertionError):
        check_refused(WidthOnly(128))
    check_accepted(WidthOnly(128), 128)
    check_refused(WidthOnly(129))
