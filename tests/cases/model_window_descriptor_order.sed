s/^  READ_AFTER_GRANT: true;/  READ_AFTER_GRANT: false;/
