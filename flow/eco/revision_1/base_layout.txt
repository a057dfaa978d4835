# Routed DEF of release 1.2 (run r18 at 084fe05), written by
# scripts/check_base.py --write
def_sha256 0d7ec4f780cbca5181a90903c9a2c42e51fa2e35634c1f0651466a9101fd8421
components 264814
nets 120753
special_nets 2
vias 1346788
