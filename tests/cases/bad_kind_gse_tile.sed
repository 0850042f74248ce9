# Every record kind starts the atom pipeline
s/assign atom_first = atom_out_valid & (atom_out_kind == KIND_ATOM);/assign atom_first = atom_out_valid;/
