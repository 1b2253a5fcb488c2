cd drc && klayout -b -r back.drc -rd report=back.lyrdb
