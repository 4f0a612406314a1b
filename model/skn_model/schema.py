from dataclasses import dataclass, field

KEY_BITS = 128
KEY_COLUMNS = 8
STRING_COLUMNS = 4
ROW_BYTES = 64

KINDS = {"unsigned": 1, "signed": 2, "string": 3}
KIND_NAMES = {code: name for name, code in KINDS.items()}

COLUMN_BASE = 0x0100
STRING_MAX_BASE = 0x0120
SCHEMA_COMMIT = 0x0140
MAPPING = 0x000C

COMMIT_OK = 0
COMMIT_TOO_WIDE = 1
COMMIT_BAD_FIELD = 2
COMMIT_SWITCH_BUSY = 3


class SchemaError(ValueError):
    def __init__(self, status: int, message: str):
        super().__init__(message)
        self.status = status


@dataclass
class Column:
    kind: str
    width: int = 0
    offset: int = 0
    descending: bool = False
    nullable: bool = False
    nulls_first: bool = False
    dictionary: int = 0
    max_size: int = 0

    def value_bits(self) -> int:
        if self.kind == "string":
            return self.max_size.bit_length()
        return self.width

    def field_bits(self) -> int:
        return int(bool(self.nullable)) + self.value_bits()

    def register(self) -> int:
        return (KINDS[self.kind]
                | int(bool(self.descending)) << 2
                | int(bool(self.nullable)) << 3
                | int(bool(self.nulls_first)) << 4
                | (self.width & 0x7F) << 5
                | (self.offset & 0x3F) << 12
                | (self.dictionary & 0x3) << 18)

    @classmethod
    def from_register(cls, value: int, max_size: int = 0) -> "Column":
        return cls(kind=KIND_NAMES[value & 3],
                   width=value >> 5 & 0x7F,
                   offset=value >> 12 & 0x3F,
                   descending=bool(value >> 2 & 1),
                   nullable=bool(value >> 3 & 1),
                   nulls_first=bool(value >> 4 & 1),
                   dictionary=value >> 18 & 3,
                   max_size=max_size)


@dataclass
class Schema:
    columns: list[Column] = field(default_factory=list)

    def string_columns(self) -> list[int]:
        """Key-column index of string columns 0..3."""
        return [i for i, column in enumerate(self.columns) if column.kind == "string"]

    def key_bits(self) -> int:
        return sum(column.field_bits() for column in self.columns)

    def _field_problem(self) -> str | None:
        if not self.columns:
            return "no key columns"
        if len(self.columns) > KEY_COLUMNS:
            return f"more than {KEY_COLUMNS} key columns"
        if len(self.string_columns()) > STRING_COLUMNS:
            return f"more than {STRING_COLUMNS} string columns"
        for i, column in enumerate(self.columns):
            if column.kind not in KINDS:
                return f"column {i} has unknown kind {column.kind!r}"
            if column.kind == "string":
                if not 1 <= column.max_size <= 16383:
                    return f"column {i} declares a dictionary size of {column.max_size}"
                if not 0 <= column.offset <= ROW_BYTES - 16:
                    return f"string column {i} at offset {column.offset}"
                if not 0 <= column.dictionary < 4:
                    return f"column {i} names dictionary {column.dictionary}"
            else:
                if not 1 <= column.width <= 64:
                    return f"integer column {i} has width {column.width}"
                if not 0 <= column.offset <= ROW_BYTES - 8:
                    return f"integer column {i} at offset {column.offset}"
        return None

    def _image_problem(self, image) -> str | None:
        if image is None:
            return None
        for i in self.string_columns():
            column = self.columns[i]
            size = image.descriptor[column.dictionary][1]
            if size > column.max_size:
                return f"column {i} declares {column.max_size}, the loaded dictionary holds {size}"
        return None

    def commit_status(self, image=None, switch_busy: bool = False) -> int:
        """SCHEMA_COMMIT read value after a commit of this schema over the loaded image, if any."""
        # a commit written while an image switch is busy is not checked, and reports no total
        if switch_busy:
            return COMMIT_SWITCH_BUSY
        problem = self._field_problem() or self._image_problem(image)
        if problem is not None:
            status = COMMIT_BAD_FIELD
        elif self.key_bits() > KEY_BITS:
            status = COMMIT_TOO_WIDE
        else:
            status = COMMIT_OK
        # the total is reported even for a refused schema, as its low 8 bits
        total = sum(column.field_bits() for column in self.columns if column.kind in KINDS)
        return (total & 0xFF) << 8 | status

    def validate(self, image=None, switch_busy: bool = False) -> None:
        if switch_busy:
            raise SchemaError(COMMIT_SWITCH_BUSY, "an image switch is busy")
        problem = self._field_problem() or self._image_problem(image)
        if problem is not None:
            raise SchemaError(COMMIT_BAD_FIELD, problem)
        if self.key_bits() > KEY_BITS:
            raise SchemaError(COMMIT_TOO_WIDE,
                              f"key needs {self.key_bits()} bits, more than {KEY_BITS}")

    def registers(self) -> dict[int, int]:
        """COLUMN[0..7] and STRING_MAX[0..3] as written before SCHEMA_COMMIT."""
        if len(self.columns) > KEY_COLUMNS or len(self.string_columns()) > STRING_COLUMNS:
            raise SchemaError(COMMIT_BAD_FIELD, "schema does not fit the column registers")
        result = {}
        for i in range(KEY_COLUMNS):
            result[COLUMN_BASE + 4 * i] = self.columns[i].register() if i < len(self.columns) else 0
        maxima = [self.columns[i].max_size for i in self.string_columns()]
        for k in range(STRING_COLUMNS):
            result[STRING_MAX_BASE + 4 * k] = maxima[k] & 0x3FFF if k < len(maxima) else 0
        return result

    @classmethod
    def from_registers(cls, registers: dict[int, int]) -> "Schema":
        columns = []
        strings = 0
        for i in range(KEY_COLUMNS):
            value = registers.get(COLUMN_BASE + 4 * i, 0)
            if value & 3 == 0:
                break
            max_size = 0
            if value & 3 == KINDS["string"]:
                if strings < STRING_COLUMNS:
                    max_size = registers.get(STRING_MAX_BASE + 4 * strings, 0) & 0x3FFF
                strings += 1
            columns.append(Column.from_register(value, max_size))
        return cls(columns)
