# Digests of release 1.4's final layouts, from run release-1.4 (commit 271b402, built from a fresh clone)
# Written with sha256sum in the build folder; make check-release-layouts compares a rebuild with them
1f8ea17696a2bd9625d6ca2bcbdafffba981b0e144d585b00cec7e4676109ee8  pgv_port/final.def
70b0e99ad63741fab17ce666d732433c0716483145d75bf8b4e124d4b1028e97  pgv_port/final.gds
1f5699e76f9e76c9e0705402d73901ac59b180f2522094fc371d8c8b9c5b8295  ecru_pgv/5_final.def
c8c4cbf68dd8ff9c102007f87e8af3f1a1897f5c0e406c04066991377a32b213  ecru_pgv/5_final.gds
