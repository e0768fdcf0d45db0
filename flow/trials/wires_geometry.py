"""Trial, not called by the flow (run eco-3): compare two wire listings of
eco_wires.tcl by geometry. A net whose shape lists differ counts as the same
when its vias are the same set and every layer's merged wire shapes are
equal (KLayout regions), so a re-encoded but unmoved wire is not a change.

    $PYTHON_EXE flow/trials/wires_geometry.py BEFORE.wires AFTER.wires
"""
import sys, klayout.db as db
def read(fn):
    nets={}
    with open(fn) as f:
        name=None; left=0
        for line in f:
            p=line.split()
            if left==0:
                name=p[1]; left=int(p[2]); nets[name]=[]
                continue
            nets[name].append(p); left-=1
    return nets
a=read(sys.argv[1]); b=read(sys.argv[2])
def geom(shapes):
    layers={}; vias=set()
    for p in shapes:
        if p[0]=='via':
            vias.add((p[1],)+tuple(map(int,p[2:6])))
        else:
            r=layers.setdefault(p[0],db.Region())
            x0,y0,x1,y1=map(int,p[1:5]); r.insert(db.Box(x0,y0,x1,y1))
    for r in layers.values(): r.merge()
    return layers,vias
same=0; diff=[]; textdiff=0
for n,sa in a.items():
    sb=b.get(n)
    if sb is None: diff.append((n,'missing')); continue
    if sorted(map(tuple,sa))==sorted(map(tuple,sb)): same+=1; continue
    textdiff+=1
    la,va=geom(sa); lb,vb=geom(sb)
    ok = va==vb and set(la)==set(lb) and all((la[k]^lb[k]).is_empty() for k in la)
    if ok: same+=1
    else: diff.append((n,'geometry'))
print(f"nets before {len(a)}, after {len(b)}, new after {len(set(b)-set(a))}")
print(f"same geometry {same} (of them {textdiff} with other shape lists), differ {len(diff)}")
for n,why in diff[:80]: print(n,why)
