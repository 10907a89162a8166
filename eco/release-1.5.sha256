# Digests of release 1.5's ECO'd top, from a rebuild of release commit fb24fed in a fresh clone (run release-1.5,
# repeated from a fresh clone of 6ec82bb), equal to those of the development run ecru_pgv_eco-4
# Written with sha256sum in the build folder; make check-release-layouts compares a rebuild with them
065294b61e1df04ee29fcab107a3d1e7a3a6d48281b083369da221a24837cf59  ecru_pgv_eco/5_final.def
e5e4de646720a4b48b615a82c379be9a395059c107d4fe759441b171872b77b4  ecru_pgv_eco/5_final.gds
