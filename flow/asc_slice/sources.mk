SLICE_MODULES = asc_slice asc_ingest asc_size_scan asc_requester \
                asc_bank_port asc_secded_encode asc_secded_decode \
                asc_rewriter asc_egress asc_packer \
                asc_ram_256x64 asc_ram_64x256 asc_icg asc_sync asc_reset_sync
SLICE_RTL     = $(foreach module,$(SLICE_MODULES),rtl/$(module).v)
