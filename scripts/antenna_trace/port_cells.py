# Distance from each input port to the cells on its net, from a database:
# one line a port with its pin's centre, the net's cell count and each
# cell's master and Manhattan distance (um) from the pin's centre to the
# cell's origin. Run as:
#   openroad -python -no_splash -exit scripts/antenna_trace/port_cells.py build/kgde_eq/final.odb
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
u = block.getDbUnitsPerMicron()
rows=[]
for bt in block.getBTerms():
    if bt.getIoType()!="INPUT" or bt.getSigType() in ("POWER","GROUND"): continue
    net=bt.getNet(); bb=bt.getBBox()
    px,py=(bb.xMin()+bb.xMax())/2/u,(bb.yMin()+bb.yMax())/2/u
    items=[]
    for it in net.getITerms():
        inst=it.getInst(); x,y=inst.getLocation()
        items.append((inst.getMaster().getName(), abs(x/u-px)+abs(y/u-py)))
    rows.append((bt.getName(), px, py, net.getITermCount(), items))
for r in sorted(rows, key=lambda r:r[0]):
    print(r[0], "%.1f %.1f"%(r[1],r[2]), r[3], " ".join("%s:%.0f"%(m.replace("sg13g2_",""),d) for m,d in r[4]))
