# sha256 of release 1.5's routed DEF (build/flow/final/chandalar_rxe.def, commit a7ae0e6), written by sha256sum
83d6413ee151bcce7e7b6abdf4c1afd1f7bcfc575f503e7bac882ccce379d970
