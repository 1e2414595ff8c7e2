ERROR_COUNT clear ECO of release 1.2
====================================

These are the patches and scripts of the ``ERROR_COUNT`` clear, made as an
ECO on every layer of the release 1.1 database. They run at commit
``b8d80f4`` (release 1.2), where the Makefile includes ``eco.mk`` and the
configuration is ``signoff/error_clear.toml``. From release 1.3 on, the clear
is part of the RTL and no build or CI step uses these files.
