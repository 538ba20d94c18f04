# Wire length of every signal net in two routed databases, and the
# largest differences. usage: openroad -exit -no_init -python wire_lengths.py A B (run R28)
import sys
import odb


def lengths(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    out = {}
    for net in db.getChip().getBlock().getNets():
        wire = net.getWire()
        if wire is not None and not net.isSpecial():
            out[net.getName()] = wire.getLength()
    return out


a = lengths(sys.argv[1])
b = lengths(sys.argv[2])
common = set(a) & set(b)
diff = sorted(((b[n] - a[n], n) for n in common), reverse=True)
print("nets", len(common), "total A", sum(a[n] for n in common) / 1000, "um, B", sum(b[n] for n in common) / 1000, "um")
print("longer in B by > 5 um:", sum(1 for d, n in diff if d > 5000), "shorter by > 5 um:", sum(1 for d, n in diff if d < -5000))
for d, n in diff[:12]:
    print(f"{n} {a[n]/1000:.1f} -> {b[n]/1000:.1f} um")
